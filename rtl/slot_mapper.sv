// Run control and slot mapping. The Q11.22 phase advances by the run's step for each of the two
// pulses of a cycle, and its integer part modulo the window length L is the slot. A pulse that
// crosses a multiple of L starts a frame, and frame N of a run starts the next run with the
// pending configuration and the next step. We find the crossings of the next cycle one cycle
// early, assuming the step stays, so the accumulator is one add and a mux.

module slot_mapper #(
  parameter int DRAIN_CYCLES = 11
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  act_window_log2,
  input  logic [3:0]  pend_window_log2,
  input  logic [7:0]  act_frames_m1,
  input  logic [7:0]  pend_frames_m1,
  input  logic [23:0] step_next,

  input  logic        cmd_start,
  input  logic        cmd_stop,
  input  logic        cmd_drain,
  input  logic        dumping,

  // with the samples at the gate unit input
  output logic [1:0]  load_new_run,
  output logic        run_load,
  output logic        run_first_after_start,

  // with the points at the arbiter input
  output logic [1:0]  pulse_valid,
  output logic [1:0]  pulse_new_run,
  output logic [1:0]  pulse_first,
  output logic [1:0]  pulse_last,
  output logic [1:0]  pulse_final,
  output logic [1:0]  pulse_run,
  output logic [10:0] pulse_slot0,
  output logic [10:0] pulse_slot1,

  output logic [19:0] run_points,
  output logic        run_abandon,
  output logic        pipe_empty,
  output logic        core_running,
  output logic        core_idle
);

  typedef enum logic [1:0] {
    IDLE,
    ARM,
    PRIME,
    RUN
  } state_t;

  state_t       state;
  state_t       state_next;
  logic         start_q;
  logic         stop_q;
  logic         drain_q;
  logic         start_cycle;
  logic         stop_pending;

  logic [32:0]  phase;
  logic [23:0]  step_cur;
  logic [25:0]  step_cur3;
  logic [23:0]  step_new;
  logic [23:0]  step_held;
  logic [25:0]  step_new3;
  logic [24:0]  step_mix;
  logic         cross0;
  logic         cross1;
  logic [7:0]   frame_count;
  logic         last_frame;
  logic [19:0]  pulse_count;
  logic         run_parity;

  logic         running;
  logic         next_last_frame;
  logic         edge0;
  logic         edge1;
  logic         switch_step;
  logic         stop_now;
  logic         take;
  logic         valid0;
  logic         valid1;
  logic         new_run0;
  logic         new_run1;
  logic         run0;
  logic         run1;
  // only the integer bits of some sums are read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]  phase_a;
  logic [33:0]  phase_b;
  logic [33:0]  phase_c;
  logic [32:0]  phase_first;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0]  phase_restart;
  logic [32:0]  phase_mix;
  logic [10:0]  slot1_phase;
  logic [32:0]  phase_next;
  logic [11:0]  frame_mask;
  logic [10:0]  act_slot_mask;
  logic [10:0]  pend_slot_mask;
  logic         cross0_next;
  logic         cross1_next;
  logic         pend_single_frame;

  logic [1:0]   attr_valid;
  logic [1:0]   attr_new_run;
  logic [1:0]   attr_first;
  logic         attr_last0;
  logic [1:0]   attr_final;
  logic [1:0]   attr_run;
  logic [10:0]  attr_slot0;
  logic [10:0]  attr_slot1;

  logic [2:0][1:0]  delay_valid;
  logic [2:0][1:0]  delay_new_run;
  logic [2:0][1:0]  delay_first;
  logic [2:0][1:0]  delay_last;
  logic [2:0][1:0]  delay_final;
  logic [2:0][1:0]  delay_run;
  logic [2:0][10:0] delay_slot0;
  logic [2:0][10:0] delay_slot1;

  logic [3:0]   pipe_count;
  logic         abandon_pending;

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      stop_q  <= 1'b0;
      drain_q <= 1'b0;
    end else begin
      start_q <= cmd_start;
      stop_q  <= cmd_stop;
      drain_q <= cmd_drain;
    end
  end

  // run boundaries
  assign running     = state == RUN;
  assign edge0       = running && !start_cycle && last_frame && cross0;
  assign edge1       = running && !start_cycle && last_frame && cross1;
  assign switch_step = start_cycle || edge0;
  assign stop_now    = stop_pending && (edge0 || edge1);
  assign take        = running && !drain_q;
  assign valid0      = take && !(stop_pending && edge0);
  assign valid1      = take && !stop_now;
  assign new_run0    = start_cycle || (edge0 && !stop_pending);
  assign new_run1    = new_run0 || (edge1 && !stop_pending);
  assign run0        = start_cycle ? 1'b0 : run_parity ^ edge0;
  assign run1        = start_cycle ? 1'b0 : run_parity ^ (edge0 || edge1);

  assign load_new_run          = {new_run1, new_run0};
  assign run_load              = take && new_run1;
  assign run_first_after_start = take && start_cycle;

  // phase candidates
  assign phase_a       = {1'b0, phase} + 34'(step_cur);
  assign phase_b       = {1'b0, phase} + 34'({step_cur, 1'b0});
  assign phase_c       = {1'b0, phase} + 34'(step_cur3);
  assign phase_first   = phase + 33'(step_held);
  assign phase_restart = phase + 33'({step_held, 1'b0});
  assign phase_mix     = phase + 33'(step_mix);

  assign slot1_phase = switch_step ? phase_first[32:22] : phase_a[32:22];

  always_comb begin
    if (switch_step)
      phase_next = phase_restart;
    else if (edge1)
      phase_next = phase_mix;
    else
      phase_next = phase_b[32:0];
  end

  // frame crossings of the next cycle; bit 11 of the mask is the wrap at 2048
  for (genvar j = 0; j < 12; j++) begin : mask
    assign frame_mask[j] = 4'(j) >= act_window_log2;
  end

  for (genvar j = 0; j < 11; j++) begin : slot_mask
    assign act_slot_mask[j]  = 4'(j) < act_window_log2;
    assign pend_slot_mask[j] = 4'(j) < pend_window_log2;
  end

  assign cross0_next = |((phase_a[33:22] ^ phase_b[33:22]) & frame_mask);
  assign cross1_next = |((phase_b[33:22] ^ phase_c[33:22]) & frame_mask);

  assign pend_single_frame = pend_frames_m1 == 8'd0;
  assign next_last_frame   = frame_count + 8'd1 == act_frames_m1;

  // run state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_q)
          state_next = ARM;
      end
      ARM: begin
        if (drain_q)
          state_next = IDLE;
        else
          state_next = PRIME;
      end
      PRIME: begin
        if (drain_q)
          state_next = IDLE;
        else
          state_next = RUN;
      end
      RUN: begin
        if (drain_q || stop_now)
          state_next = IDLE;
      end
      default: state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      start_cycle  <= 1'b0;
      stop_pending <= 1'b0;
      core_running <= 1'b0;
    end else begin
      state        <= state_next;
      start_cycle  <= state == PRIME && !drain_q;
      core_running <= state_next != IDLE;
      if (state_next == IDLE)
        stop_pending <= 1'b0;
      else if (stop_q)
        stop_pending <= 1'b1;
    end
  end

  // Steps: the sums for the next run are kept ready, so a boundary costs no extra add.
  // step_held, step_new3 and step_mix always stem from one sample of step_next, so a change of
  // step_next next to a boundary gives the new run either the old step or the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_new  <= 24'd0;
      step_held <= 24'd0;
      step_new3 <= 26'd0;
      step_mix  <= 25'd0;
      step_cur  <= 24'd0;
      step_cur3 <= 26'd0;
    end else begin
      step_new  <= step_next;
      step_held <= step_new;
      step_new3 <= 26'(step_new) + 26'({step_new, 1'b0});
      step_mix  <= 25'(step_cur) + 25'(step_new);
      if (running && (switch_step || edge1)) begin
        step_cur  <= step_held;
        step_cur3 <= step_new3;
      end
    end
  end

  // phase, frames and pulse count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= 33'd0;
      cross0      <= 1'b0;
      cross1      <= 1'b0;
      frame_count <= 8'd0;
      last_frame  <= 1'b0;
      pulse_count <= 20'd0;
      run_points  <= 20'd0;
      run_parity  <= 1'b0;
    end else begin
      if (running)
        phase <= phase_next;
      else
        phase <= 33'd0;

      // A boundary changes the step, so the flags computed with the old one are dropped.
      // The next crossing is at least 64 slots away.
      cross0 <= running && !(switch_step || edge1) && cross0_next;
      cross1 <= running && !(switch_step || edge1) && cross1_next;

      // The active count changes with run_load, so a new run compares with the pending one.
      if (run_load) begin
        frame_count <= 8'd0;
        last_frame  <= pend_single_frame;
      end else if (running && (cross0 || cross1)) begin
        frame_count <= frame_count + 8'd1;
        last_frame  <= next_last_frame;
      end

      if (start_cycle) begin
        pulse_count <= 20'd2;
      end else if (edge0) begin
        run_points  <= pulse_count;
        pulse_count <= 20'd2;
      end else if (edge1) begin
        run_points  <= pulse_count + 20'd1;
        pulse_count <= 20'd1;
      end else if (running) begin
        pulse_count <= pulse_count + 20'd2;
      end

      if (running)
        run_parity <= run1;
    end
  end

  // pulse attributes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr_valid   <= 2'b00;
      attr_new_run <= 2'b00;
      attr_first   <= 2'b00;
      attr_last0   <= 1'b0;
      attr_final   <= 2'b00;
      attr_run     <= 2'b00;
      attr_slot0   <= 11'd0;
      attr_slot1   <= 11'd0;
    end else begin
      attr_valid   <= {valid1, valid0};
      attr_new_run <= {new_run1, new_run0};
      attr_first   <= {new_run1 && !new_run0, new_run0};
      attr_last0   <= valid0 && edge1;
      if (new_run0)
        attr_final[0] <= pend_single_frame;
      else if (cross0)
        attr_final[0] <= next_last_frame;
      else
        attr_final[0] <= last_frame;
      if (new_run1)
        attr_final[1] <= pend_single_frame;
      else if (cross0 || cross1)
        attr_final[1] <= next_last_frame;
      else
        attr_final[1] <= last_frame;
      attr_run     <= {run1, run0};
      attr_slot0   <= phase[32:22] & (new_run0 ? pend_slot_mask : act_slot_mask);
      attr_slot1   <= slot1_phase & (new_run1 ? pend_slot_mask : act_slot_mask);
    end
  end

  // Pulse 1 is the last of its run when the next cycle's pulse 0 starts a run, which is known
  // one cycle later. Three more stages meet the points of the gate unit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid   <= '0;
      delay_new_run <= '0;
      delay_first   <= '0;
      delay_last    <= '0;
      delay_final   <= '0;
      delay_run     <= '0;
      delay_slot0   <= '0;
      delay_slot1   <= '0;
    end else begin
      delay_valid[0]   <= attr_valid;
      delay_new_run[0] <= attr_new_run;
      delay_first[0]   <= attr_first;
      delay_last[0]    <= {attr_valid[1] && edge0, attr_last0};
      delay_final[0]   <= attr_final;
      delay_run[0]     <= attr_run;
      delay_slot0[0]   <= attr_slot0;
      delay_slot1[0]   <= attr_slot1;
      for (int k = 1; k < 3; k++) begin
        delay_valid[k]   <= delay_valid[k-1];
        delay_new_run[k] <= delay_new_run[k-1];
        delay_first[k]   <= delay_first[k-1];
        delay_last[k]    <= delay_last[k-1];
        delay_final[k]   <= delay_final[k-1];
        delay_run[k]     <= delay_run[k-1];
        delay_slot0[k]   <= delay_slot0[k-1];
        delay_slot1[k]   <= delay_slot1[k-1];
      end
    end
  end

  assign pulse_valid   = delay_valid[2];
  assign pulse_new_run = delay_new_run[2];
  assign pulse_first   = delay_first[2];
  assign pulse_last    = delay_last[2];
  assign pulse_final   = delay_final[2];
  assign pulse_run     = delay_run[2];
  assign pulse_slot0   = delay_slot0[2];
  assign pulse_slot1   = delay_slot1[2];

  // pipeline drain and idle
  assign pipe_empty = pipe_count == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_count      <= 4'd0;
      abandon_pending <= 1'b0;
      run_abandon     <= 1'b0;
      core_idle       <= 1'b0;
    end else begin
      if (valid0 || valid1)
        pipe_count <= 4'(DRAIN_CYCLES);
      else if (!pipe_empty)
        pipe_count <= pipe_count - 4'd1;

      // A drain in the cycle after the old run's last pulse leaves nothing open to abandon.
      if (drain_q && running && !start_cycle && !edge0)
        abandon_pending <= 1'b1;
      else if (pipe_empty)
        abandon_pending <= 1'b0;

      run_abandon <= abandon_pending && pipe_empty;
      core_idle   <= state == IDLE && !start_q && pipe_empty && !abandon_pending && !run_abandon && !dumping;
    end
  end

endmodule
