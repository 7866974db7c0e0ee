// Sys side of the configuration: register file, STATUS, command checks and the switch sequence.
// Every accepted write and command leaves through the one configuration crossing in order,
// and the next one waits until the crossing is idle again. A mode switch drains the core,
// moves the clock select, waits for the new leg, tells the core its mode and restarts
// acquisition if it was running.
module config_regs
  import config_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register access from the packet parser
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wr_data,
  output logic [31:0] reg_rd_data,
  output logic        reg_wr_ready,
  output logic        reg_rd_ready,
  input  logic        bad_packet,

  // configuration crossing, sys side
  output logic        send_valid,
  output logic [WORD_WIDTH-1:0] send_word,
  input  logic        send_idle,

  // core state
  input  logic        core_running,
  input  logic        core_dumping,
  input  logic        core_ready,
  input  logic        fast_on,
  input  logic        slow_on,

  // clock select
  output logic        select_slow
);

  typedef enum logic [2:0] {
    SWITCH_IDLE,
    SWITCH_DRAIN,
    SWITCH_CLOCK,
    SWITCH_MODE,
    SWITCH_START
  } switch_state_t;

  switch_state_t switch_state_q;

  logic [3:0]  window_q;
  logic [7:0]  frames_q;
  logic [23:0] step_fast_q;
  logic [23:0] step_slow_q;
  logic [23:0] weight_tgt_q;
  logic [23:0] weight_ref_q;
  logic [3:0]  shift_tgt_q;
  logic [3:0]  shift_ref_q;
  logic        loop_enable_q;
  logic [3:0]  kp_q;
  logic [3:0]  ki_q;
  logic [26:0] setpoint_q;
  logic [7:0]  bad_count_q;
  logic        refused_q;
  logic        running_q;
  logic        mode_q;
  logic        target_q;
  logic        restart_q;

  logic        running_sync;
  logic        dumping_sync;
  logic        stopped;
  logic        new_leg_on;
  logic [31:0] status;

  logic        write_config;
  logic        refuse;
  logic        do_start;
  logic        do_stop;
  logic        do_dump;
  logic        do_switch;
  logic [3:0]  send_kind;
  logic [31:0] send_data;

  // core state into sys
  bit_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({core_dumping, core_running}),
    .q     ({dumping_sync, running_sync})
  );

  assign stopped    = !running_q && !running_sync && !dumping_sync;
  assign new_leg_on = target_q ? (slow_on && !fast_on) : (fast_on && !slow_on);

  // write decode and checks
  always_comb begin
    write_config  = 1'b0;
    refuse        = 1'b0;
    do_start      = 1'b0;
    do_stop       = 1'b0;
    do_dump       = 1'b0;
    do_switch     = 1'b0;

    if (reg_wr_en) begin
      case (reg_addr)
        ADDR_COMMAND: begin
          case (reg_wr_data)
            CMD_START:       begin do_start = stopped;  refuse = !stopped;   end
            CMD_STOP:        begin do_stop  = running_q; refuse = !running_q; end
            CMD_DUMP_TGT,
            CMD_DUMP_REF:    begin do_dump  = stopped;  refuse = !stopped;   end
            CMD_SELECT_FAST: do_switch = mode_q;
            CMD_SELECT_SLOW: do_switch = !mode_q;
            default:         refuse = 1'b1;
          endcase
        end
        ADDR_WINDOW: begin
          write_config = reg_wr_data[3:0] >= WINDOW_MIN && reg_wr_data[3:0] <= WINDOW_MAX;
          refuse       = !write_config;
        end
        ADDR_STEP_FAST,
        ADDR_STEP_SLOW: begin
          write_config = reg_wr_data[23:0] >= STEP_MIN && reg_wr_data[23:0] <= STEP_MAX;
          refuse       = !write_config;
        end
        ADDR_FRAMES,
        ADDR_WEIGHT_TGT,
        ADDR_WEIGHT_REF,
        ADDR_SHIFT,
        ADDR_LOOP,
        ADDR_SETPOINT: write_config = 1'b1;
        default: refuse = 1'b1;
      endcase
    end
  end

  // crossing word
  always_comb begin
    send_valid = 1'b0;
    send_kind  = KIND_WRITE;
    send_data  = reg_wr_data;

    if (write_config) begin
      send_valid = 1'b1;
    end else if (do_start) begin
      send_valid = 1'b1;
      send_kind  = KIND_START;
    end else if (do_stop) begin
      send_valid = 1'b1;
      send_kind  = KIND_STOP;
    end else if (do_dump) begin
      send_valid = 1'b1;
      send_kind  = KIND_DUMP;
      send_data  = {31'd0, reg_wr_data == CMD_DUMP_REF};
    end else if (do_switch) begin
      send_valid = 1'b1;
      send_kind  = KIND_DRAIN;
    end else if (switch_state_q == SWITCH_CLOCK && new_leg_on) begin
      send_valid = 1'b1;
      send_kind  = KIND_MODE;
      send_data  = {31'd0, target_q};
    end else if (switch_state_q == SWITCH_MODE && send_idle && restart_q) begin
      send_valid = 1'b1;
      send_kind  = KIND_START;
    end
  end

  assign send_word    = {send_kind, reg_addr[3:0], send_data};
  assign reg_wr_ready = send_idle && switch_state_q == SWITCH_IDLE;

  // A read waits for the crossing, so STATUS shows the effect of every earlier write.
  assign reg_rd_ready = send_idle;

  // switch sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_state_q <= SWITCH_IDLE;
      mode_q         <= 1'b0;
      select_slow    <= 1'b0;
      target_q       <= 1'b0;
      restart_q      <= 1'b0;
    end else begin
      case (switch_state_q)
        SWITCH_IDLE: begin
          if (do_switch) begin
            switch_state_q <= SWITCH_DRAIN;
            target_q       <= !mode_q;
            restart_q      <= running_q;
          end
        end
        SWITCH_DRAIN: begin
          if (send_idle) begin
            select_slow    <= target_q;
            switch_state_q <= SWITCH_CLOCK;
          end
        end
        SWITCH_CLOCK: begin
          if (new_leg_on) begin
            switch_state_q <= SWITCH_MODE;
          end
        end
        SWITCH_MODE: begin
          if (send_idle) begin
            switch_state_q <= restart_q ? SWITCH_START : SWITCH_IDLE;
            mode_q         <= restart_q ? mode_q : target_q;
          end
        end
        SWITCH_START: begin
          if (send_idle) begin
            switch_state_q <= SWITCH_IDLE;
            mode_q         <= target_q;
          end
        end
        default: switch_state_q <= SWITCH_IDLE;
      endcase
    end
  end

  // acquisition as commanded; a switch keeps it on across the restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else if (do_start) begin
      running_q <= 1'b1;
    end else if (do_stop) begin
      running_q <= 1'b0;
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q      <= WINDOW_RESET;
      frames_q      <= FRAMES_RESET;
      step_fast_q   <= STEP_RESET;
      step_slow_q   <= STEP_RESET;
      weight_tgt_q  <= WEIGHT_RESET;
      weight_ref_q  <= WEIGHT_RESET;
      shift_tgt_q   <= SHIFT_RESET;
      shift_ref_q   <= SHIFT_RESET;
      loop_enable_q <= 1'b0;
      kp_q          <= KP_RESET;
      ki_q          <= KI_RESET;
      setpoint_q    <= '0;
    end else if (write_config) begin
      case (reg_addr)
        ADDR_WINDOW:     window_q     <= reg_wr_data[3:0];
        ADDR_FRAMES:     frames_q     <= reg_wr_data[7:0];
        ADDR_STEP_FAST:  step_fast_q  <= reg_wr_data[23:0];
        ADDR_STEP_SLOW:  step_slow_q  <= reg_wr_data[23:0];
        ADDR_WEIGHT_TGT: weight_tgt_q <= {reg_wr_data[27:16], reg_wr_data[11:0]};
        ADDR_WEIGHT_REF: weight_ref_q <= {reg_wr_data[27:16], reg_wr_data[11:0]};
        ADDR_SHIFT: begin
          shift_tgt_q <= reg_wr_data[3:0];
          shift_ref_q <= reg_wr_data[11:8];
        end
        ADDR_LOOP: begin
          loop_enable_q <= reg_wr_data[0];
          kp_q          <= reg_wr_data[11:8];
          ki_q          <= reg_wr_data[19:16];
        end
        ADDR_SETPOINT:   setpoint_q   <= reg_wr_data[26:0];
        default: ;
      endcase
    end
  end

  // STATUS counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_count_q <= '0;
      refused_q   <= 1'b0;
    end else begin
      if (reg_rd_en && reg_addr == ADDR_STATUS) begin
        bad_count_q <= {7'd0, bad_packet};
      end else if (bad_packet && bad_count_q != 8'hFF) begin
        bad_count_q <= bad_count_q + 8'd1;
      end

      if (refuse) begin
        refused_q <= 1'b1;
      end else if (reg_rd_en && reg_addr == ADDR_STATUS) begin
        refused_q <= 1'b0;
      end
    end
  end

  // read data
  assign status = {7'd0, refused_q, 8'd0, bad_count_q, 3'd0, core_ready, dumping_sync,
                   switch_state_q != SWITCH_IDLE, mode_q, running_sync};

  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rd_data = ID_VALUE;
      ADDR_STATUS:     reg_rd_data = status;
      ADDR_WINDOW:     reg_rd_data = {28'd0, window_q};
      ADDR_FRAMES:     reg_rd_data = {24'd0, frames_q};
      ADDR_STEP_FAST:  reg_rd_data = {8'd0, step_fast_q};
      ADDR_STEP_SLOW:  reg_rd_data = {8'd0, step_slow_q};
      ADDR_WEIGHT_TGT: reg_rd_data = {4'd0, weight_tgt_q[23:12], 4'd0, weight_tgt_q[11:0]};
      ADDR_WEIGHT_REF: reg_rd_data = {4'd0, weight_ref_q[23:12], 4'd0, weight_ref_q[11:0]};
      ADDR_SHIFT:      reg_rd_data = {20'd0, shift_ref_q, 4'd0, shift_tgt_q};
      ADDR_LOOP:       reg_rd_data = {12'd0, ki_q, 4'd0, kp_q, 7'd0, loop_enable_q};
      ADDR_SETPOINT:   reg_rd_data = {5'd0, setpoint_q};
      default:         reg_rd_data = '0;
    endcase
  end

  // Checks start at the first clock edge after a reset. Their two flops are read by nothing else,
  // so synthesis drops them, and the start values keep a simulation from a random state quiet
  // until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic check_reset_seen = 1'b0;
  logic check_armed      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_reset_seen <= 1'b1;
      check_armed      <= 1'b0;
    end else begin
      check_armed <= check_reset_seen;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  write_when_ready: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed |-> !(reg_wr_en && !reg_wr_ready))
    else $error("config_regs: write while busy");
  /* verilator lint_on SYNCASYNCNET */

endmodule
