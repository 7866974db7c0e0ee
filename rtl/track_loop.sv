// PI correction of the mapper step from the reference peak position, and a reload of the
// configured step after four lost reference results in a row.
// A result of run r moves the step only while run r+1 is the latest run loaded, so the step it
// computes is offered for the start of run r+2 or not at all. A run load that reloads the
// configured step also discards every result of the runs loaded before it. The mapper passes
// step_next through two registers and starts a run with the value of two cycles before the run
// load, so we keep the same two copies to report the step that each run used.
module track_loop (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               run_load,
  input  logic               run_first_after_start,
  input  logic               core_running,

  input  logic               cfg_loop_enable,
  input  logic [3:0]         cfg_kp,
  input  logic [3:0]         cfg_ki,
  input  logic [26:0]        cfg_setpoint,
  input  logic [23:0]        cfg_step_fast,
  input  logic [23:0]        cfg_step_slow,
  input  logic               cfg_step_dirty,
  input  logic               core_mode,

  input  logic               fit_done,
  input  logic               fit_lost_ref,
  input  logic [26:0]        fit_pos_ref,
  input  logic [15:0]        fit_run_index,

  output logic [23:0]        step_next,
  output logic [15:0]        load_index,
  output logic [23:0]        load_step,
  output logic               loop_recovery
);

  localparam logic signed [33:0] STEP_MIN = 34'sh300000;
  localparam logic signed [33:0] STEP_MAX = 34'sh500000;
  localparam logic signed [32:0] INTEGRAL_MAX = 33'sh0_7FFF_FFFF;
  localparam logic signed [32:0] INTEGRAL_MIN = -33'sh0_8000_0000;

  logic [23:0]         step_base;
  logic                reload_now;
  logic [23:0]         step_loop;
  logic signed [31:0]  integral;
  logic                reload_at_load;
  logic                stopped;
  logic [23:0]         step_sampled;
  logic [23:0]         step_seen;
  logic                recovery_pending;
  logic                reload_load;
  logic                lost_result;
  logic [1:0]          lost_count;

  assign step_base   = core_mode ? cfg_step_slow : cfg_step_fast;
  assign reload_now  = stopped || cfg_step_dirty || run_first_after_start || recovery_pending;
  assign reload_load = run_load && reload_now;

  // the configured step wins for the first run after a start or a switch, after it was written,
  // and after a recovery
  assign step_next = (stopped || cfg_step_dirty || recovery_pending) ? step_base : step_loop;

  // A run load in the cycle of a result comes first, so a reload in that cycle clears the count
  // before the result is counted, and the recovery waits for the next run load.
  assign lost_result   = fit_done && cfg_loop_enable && fit_lost_ref;
  assign loop_recovery = lost_result && (lost_count == 2'd3) && !reload_load;

  // lost reference results in a row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count       <= '0;
      recovery_pending <= 1'b0;
    end else begin
      if (!cfg_loop_enable || loop_recovery) begin
        lost_count <= '0;
      end else if (lost_result) begin
        lost_count <= reload_load ? 2'd1 : lost_count + 2'd1;
      end else if (fit_done || reload_load) begin
        lost_count <= '0;
      end

      if (loop_recovery) begin
        recovery_pending <= 1'b1;
      end else if (run_load) begin
        recovery_pending <= 1'b0;
      end
    end
  end

  // stopped from the end of acquisition until the next run load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stopped      <= 1'b1;
      step_sampled <= 24'h400000;
      step_seen    <= 24'h400000;
    end else begin
      step_sampled <= step_next;
      step_seen    <= step_sampled;
      if (!core_running) begin
        stopped <= 1'b1;
      end else if (run_load) begin
        stopped <= 1'b0;
      end
    end
  end

  // run index and step of the latest run loaded
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index     <= '0;
      load_step      <= '0;
      reload_at_load <= 1'b0;
    end else if (run_load) begin
      load_index     <= run_first_after_start ? 16'd0 : load_index + 16'd1;
      load_step      <= step_seen;
      reload_at_load <= reload_now;
    end
  end

  // correction pipeline: error, integral, step
  logic                 stage1_valid;
  logic [15:0]          stage1_index;
  logic signed [27:0]   error;
  logic                 stage2_valid;
  logic [15:0]          stage2_index;
  logic signed [31:0]   integral_new;
  logic signed [27:0]   proportional;
  logic signed [32:0]   integral_sum;
  logic signed [33:0]   control;
  logic signed [33:0]   step_candidate;
  logic [23:0]          step_clamped;
  logic                 commit;

  assign integral_sum = $signed({integral[31], integral}) + $signed(33'(error >>> cfg_ki));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_index <= '0;
      error        <= '0;
      stage2_valid <= 1'b0;
      stage2_index <= '0;
      integral_new <= '0;
      proportional <= '0;
    end else begin
      stage1_valid <= fit_done && cfg_loop_enable && !fit_lost_ref;
      if (fit_done) begin
        stage1_index <= fit_run_index;
        error        <= $signed({1'b0, fit_pos_ref}) - $signed({1'b0, cfg_setpoint});
      end

      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_index <= stage1_index;
        proportional <= error >>> cfg_kp;
        if (integral_sum > INTEGRAL_MAX) begin
          integral_new <= 32'sh7FFF_FFFF;
        end else if (integral_sum < INTEGRAL_MIN) begin
          integral_new <= 32'sh8000_0000;
        end else begin
          integral_new <= integral_sum[31:0];
        end
      end
    end
  end

  assign control        = 34'(proportional) + 34'(integral_new);
  assign step_candidate = $signed({10'd0, step_base}) - control;
  assign step_clamped   = (step_candidate < STEP_MIN) ? 24'h300000
                        : (step_candidate > STEP_MAX) ? 24'h500000
                        : step_candidate[23:0];

  // the result is on time only while its run's successor is the latest run loaded
  assign commit = stage2_valid && !run_load && !reload_at_load
               && (load_index == stage2_index + 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_loop <= 24'h400000;
      integral  <= '0;
    end else if (reload_load) begin
      step_loop <= step_base;
      integral  <= '0;
    end else if (commit) begin
      step_loop <= step_clamped;
      integral  <= integral_new;
    end
  end

endmodule
