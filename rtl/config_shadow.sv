// Core side of the configuration crossing: pending and active copies and command pulses.
// A write lands in the pending copy, which moves to the active copy in the cycle of
// run_load. A command pulses once, and its acknowledge waits until the core shows the
// effect, so the sys side can check the core state again as soon as the channel is idle.
// Each pending field and the active copy are clocked only when they load, while the pulses and
// the wait state run on the free clock.
module config_shadow
  import config_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // crossing, core side
  input  logic        recv_valid,
  input  logic [WORD_WIDTH-1:0] recv_word,
  output logic        recv_done,

  // core state
  input  logic        run_load,
  input  logic        core_running,
  input  logic        core_dumping,
  input  logic        core_idle,

  // active and pending copies
  output logic [3:0]  act_window_log2,
  output logic [3:0]  pend_window_log2,
  output logic [7:0]  act_frames_m1,
  output logic [7:0]  pend_frames_m1,
  output logic [23:0] act_weight_tgt,
  output logic [23:0] pend_weight_tgt,
  output logic [23:0] act_weight_ref,
  output logic [23:0] pend_weight_ref,
  output logic [3:0]  act_shift_tgt,
  output logic [3:0]  pend_shift_tgt,
  output logic [3:0]  act_shift_ref,
  output logic [3:0]  pend_shift_ref,

  // step and loop settings
  output logic [23:0] cfg_step_fast,
  output logic [23:0] cfg_step_slow,
  output logic        cfg_step_dirty,
  output logic        cfg_loop_enable,
  output logic [3:0]  cfg_kp,
  output logic [3:0]  cfg_ki,
  output logic [26:0] cfg_setpoint,
  output logic        core_mode,

  // command pulses
  output logic        cmd_start,
  output logic        cmd_stop,
  output logic        cmd_drain,
  output logic        cmd_dump,
  output logic        cmd_dump_channel
);

  logic [3:0]  kind;
  logic [7:0]  address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        write;
  logic        issue;
  logic        waiting_q;
  logic        effect_seen;
  logic        step_write;

  assign kind    = recv_word[39:36];
  assign address = {4'h0, recv_word[35:32]};
  assign data    = recv_word[31:0];

  // START waits until the slot pipeline has drained the last run, so no access of that run is
  // in flight when the tags are cleared for run 0
  assign write = recv_valid && kind == KIND_WRITE;
  assign issue = recv_valid && !waiting_q && (kind != KIND_START || core_idle);

  // acknowledge
  always_comb begin
    case (kind)
      KIND_START: effect_seen = core_running;
      KIND_DUMP:  effect_seen = core_dumping;
      KIND_DRAIN: effect_seen = core_idle;
      default:    effect_seen = 1'b1;
    endcase
  end

  assign recv_done = recv_valid && (waiting_q ? effect_seen : !(kind inside {KIND_START, KIND_DUMP, KIND_DRAIN}));

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_q        <= 1'b0;
      cmd_start        <= 1'b0;
      cmd_stop         <= 1'b0;
      cmd_drain        <= 1'b0;
      cmd_dump         <= 1'b0;
      cmd_dump_channel <= 1'b0;
      core_mode        <= 1'b0;
    end else begin
      cmd_start <= issue && kind == KIND_START;
      cmd_stop  <= issue && kind == KIND_STOP;
      cmd_drain <= issue && kind == KIND_DRAIN;
      cmd_dump  <= issue && kind == KIND_DUMP;

      if (issue && kind == KIND_DUMP) begin
        cmd_dump_channel <= data[0];
      end

      if (issue && kind == KIND_MODE) begin
        core_mode <= data[0];
      end

      if (issue && kind inside {KIND_START, KIND_DUMP, KIND_DRAIN}) begin
        waiting_q <= 1'b1;
      end else if (recv_done) begin
        waiting_q <= 1'b0;
      end
    end
  end

  // pending copy, one clock gate per address
  // Every gate here is also open in reset. A simulator that starts with the reset already low
  // sees no reset edge, and a closed gate would then keep the flops at their start values.
  localparam logic [7:0] PENDING_ADDRESS [9] = '{ADDR_WINDOW, ADDR_FRAMES, ADDR_STEP_FAST, ADDR_STEP_SLOW,
                                                   ADDR_WEIGHT_TGT, ADDR_WEIGHT_REF, ADDR_SHIFT, ADDR_LOOP,
                                                   ADDR_SETPOINT};

  logic [8:0] pending_write;
  logic [8:0] pending_clk;

  for (genvar field = 0; field < 9; field++) begin : pending
    assign pending_write[field] = (write && address == PENDING_ADDRESS[field]) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_write[field]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[field])
    );
  end

  always_ff @(posedge pending_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      pend_window_log2 <= WINDOW_RESET;
    end else begin
      pend_window_log2 <= data[3:0];
    end
  end

  always_ff @(posedge pending_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      pend_frames_m1 <= FRAMES_RESET;
    end else begin
      pend_frames_m1 <= data[7:0];
    end
  end

  always_ff @(posedge pending_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_fast <= STEP_RESET;
    end else begin
      cfg_step_fast <= data[23:0];
    end
  end

  always_ff @(posedge pending_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_slow <= STEP_RESET;
    end else begin
      cfg_step_slow <= data[23:0];
    end
  end

  always_ff @(posedge pending_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      pend_weight_tgt <= WEIGHT_RESET;
    end else begin
      pend_weight_tgt <= {data[27:16], data[11:0]};
    end
  end

  always_ff @(posedge pending_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      pend_weight_ref <= WEIGHT_RESET;
    end else begin
      pend_weight_ref <= {data[27:16], data[11:0]};
    end
  end

  always_ff @(posedge pending_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      pend_shift_tgt <= SHIFT_RESET;
      pend_shift_ref <= SHIFT_RESET;
    end else begin
      pend_shift_tgt <= data[3:0];
      pend_shift_ref <= data[11:8];
    end
  end

  always_ff @(posedge pending_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_loop_enable <= 1'b0;
      cfg_kp          <= KP_RESET;
      cfg_ki          <= KI_RESET;
    end else begin
      cfg_loop_enable <= data[0];
      cfg_kp          <= data[11:8];
      cfg_ki          <= data[19:16];
    end
  end

  always_ff @(posedge pending_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      cfg_setpoint <= '0;
    end else begin
      cfg_setpoint <= data[26:0];
    end
  end

  // A step write in the cycle of run_load comes after the load, so setting wins.
  assign step_write = write && address == (core_mode ? ADDR_STEP_SLOW : ADDR_STEP_FAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_step_dirty <= 1'b0;
    end else if (step_write) begin
      cfg_step_dirty <= 1'b1;
    end else if (run_load) begin
      cfg_step_dirty <= 1'b0;
    end
  end

  // active copy, loaded at run_load
  // The three parts go to the mapper and fit, the target gate unit and the reference gate unit,
  // which lie far apart, so each part has a gate of its own beside its registers.
  logic       active_enable;
  logic [2:0] active_clk;

  assign active_enable = run_load || !rst_n;

  for (genvar part = 0; part < 3; part++) begin : active
    clock_gate u_gate (
      .clk         (clk),
      .enable      (active_enable),
      .test_enable (scan_en),
      .gated_clk   (active_clk[part])
    );
  end

  always_ff @(posedge active_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      act_window_log2 <= WINDOW_RESET;
      act_frames_m1   <= FRAMES_RESET;
    end else begin
      act_window_log2 <= pend_window_log2;
      act_frames_m1   <= pend_frames_m1;
    end
  end

  always_ff @(posedge active_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      act_weight_tgt <= WEIGHT_RESET;
      act_shift_tgt  <= SHIFT_RESET;
    end else begin
      act_weight_tgt <= pend_weight_tgt;
      act_shift_tgt  <= pend_shift_tgt;
    end
  end

  always_ff @(posedge active_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      act_weight_ref <= WEIGHT_RESET;
      act_shift_ref  <= SHIFT_RESET;
    end else begin
      act_weight_ref <= pend_weight_ref;
      act_shift_ref  <= pend_shift_ref;
    end
  end

endmodule
