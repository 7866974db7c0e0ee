// PI correction of the mapper step from the reference peak position, with the error read round the
// window and eight fraction bits in the integrator.
// A result of run r moves the step only while run r+1 is the latest run loaded, so its step is
// offered for the start of run r+2 or not at all, and every reload discards the results of the runs
// loaded before it. After four lost reference results in a row the next run reloads the step of the
// latest run since the last reload whose reference was found, or the configured step when there is
// none. The mapper starts a run with step_next of two cycles before the run load, so we keep the
// same two copies to report the step that each run used.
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
  input  logic [3:0]         act_window_log2,

  input  logic               fit_done,
  input  logic               fit_lost_ref,
  input  logic [26:0]        fit_pos_ref,
  input  logic [15:0]        fit_run_index,
  input  logic [23:0]        fit_step,

  output logic [23:0]        step_next,
  output logic [15:0]        load_index,
  output logic [23:0]        load_step,
  output logic               loop_recovery
);

  localparam logic signed [29:0] STEP_MIN = 30'sh300000;
  localparam logic signed [29:0] STEP_MAX = 30'sh500000;
  localparam logic signed [35:0] INTEGRAL_MAX = 36'sh0_7FFF_FFFF;
  localparam logic signed [35:0] INTEGRAL_MIN = -36'sh0_8000_0000;

  logic [23:0]         step_base;
  logic                reload_configured;
  logic                reload_now;
  logic                reload_load;
  logic                return_to_good;
  logic [23:0]         step_loop;
  logic signed [31:0]  integral;
  logic                reload_at_load;
  logic                stopped;
  logic [23:0]         step_sampled;
  logic [23:0]         step_seen;
  logic                recovery_pending;
  logic                lost_result;
  logic [1:0]          lost_count;
  logic [1:0]          runs_since_reload;
  logic [15:0]         latest_index;
  logic [1:0]          latest_since_reload;
  logic [15:0]         result_age;
  logic                result_since_reload;
  logic                good_result;
  logic                good_step_valid;
  logic [23:0]         good_step;
  logic [23:0]         recovery_step;
  logic signed [24:0]  good_offset;
  logic signed [31:0]  integral_good;

  assign step_base         = core_mode ? cfg_step_slow : cfg_step_fast;
  assign reload_configured = stopped || cfg_step_dirty || run_first_after_start;
  assign reload_now        = reload_configured || recovery_pending;
  assign reload_load       = run_load && reload_now;

  // A recovery alone goes back to the last good step. With START, a switch or a step write at
  // the same run start the configured step wins.
  assign return_to_good = good_step_valid && !reload_configured;
  assign recovery_step  = good_step_valid ? good_step : step_base;
  assign integral_good  = 32'(good_offset) <<< 8;

  always_comb begin
    if (stopped || cfg_step_dirty) begin
      step_next = step_base;
    end else if (recovery_pending) begin
      step_next = recovery_step;
    end else begin
      step_next = step_loop;
    end
  end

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

  // A result counts for the good step only if its run was loaded at or after the last reload, with
  // a run load in its cycle taken first. A result of the latest run itself comes only after a
  // stop, so we require stopped there to keep out a late result of the acquisition before a START
  // or a switch.
  always_comb begin
    latest_index        = load_index;
    latest_since_reload = runs_since_reload;
    if (run_load && run_first_after_start) begin
      latest_index = 16'd0;
    end else if (run_load) begin
      latest_index = load_index + 16'd1;
    end
    if (run_load && reload_now) begin
      latest_since_reload = 2'd0;
    end else if (run_load && runs_since_reload != 2'd3) begin
      latest_since_reload = runs_since_reload + 2'd1;
    end
  end

  assign result_age = latest_index - fit_run_index;

  always_comb begin
    if (result_age == 16'd0) begin
      result_since_reload = stopped && !run_load;
    end else begin
      result_since_reload = result_age <= 16'(latest_since_reload);
    end
  end

  assign good_result = fit_done && !fit_lost_ref && result_since_reload;

  // Step of the latest found reference since the last reload, with its offset from the
  // configured step taken when it is stored, so that no subtraction sits ahead of the integrator's
  // reload. The configured step changes only with a reload of its own, which drops the stored step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_step_valid <= 1'b0;
      good_step       <= 24'h400000;
      good_offset     <= '0;
    end else if (good_result) begin
      good_step_valid <= 1'b1;
      good_step       <= fit_step;
      good_offset     <= $signed({1'b0, step_base}) - $signed({1'b0, fit_step});
    end else if (reload_load) begin
      good_step_valid <= 1'b0;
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
      load_index        <= '0;
      load_step         <= '0;
      reload_at_load    <= 1'b0;
      runs_since_reload <= '0;
    end else if (run_load) begin
      load_index        <= latest_index;
      load_step         <= step_seen;
      reload_at_load    <= reload_now;
      runs_since_reload <= latest_since_reload;
    end
  end

  // correction pipeline: error, integral, step
  logic [26:0]          difference;
  logic signed [26:0]   difference_wrapped;
  logic                 stage1_valid;
  logic [15:0]          stage1_index;
  logic signed [26:0]   error;
  logic signed [34:0]   error_scaled;
  logic signed [35:0]   integral_sum;
  logic                 stage2_valid;
  logic [15:0]          stage2_index;
  logic signed [31:0]   integral_new;
  logic signed [26:0]   proportional;
  logic signed [28:0]   control;
  logic signed [29:0]   step_candidate;
  logic [23:0]          step_clamped;
  logic                 commit;

  // error taken the short way round the window
  assign difference = fit_pos_ref - cfg_setpoint;

  always_comb begin
    case (act_window_log2)
      4'd6:    difference_wrapped = 27'($signed(difference[21:0]));
      4'd7:    difference_wrapped = 27'($signed(difference[22:0]));
      4'd8:    difference_wrapped = 27'($signed(difference[23:0]));
      4'd9:    difference_wrapped = 27'($signed(difference[24:0]));
      4'd10:   difference_wrapped = 27'($signed(difference[25:0]));
      default: difference_wrapped = $signed(difference);
    endcase
  end

  assign error_scaled = $signed({error, 8'd0}) >>> cfg_ki;
  assign integral_sum = 36'(integral) + 36'(error_scaled);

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
        error        <= difference_wrapped;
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

  assign control        = 29'(proportional) + 29'($signed(integral_new[31:8]));
  assign step_candidate = $signed({6'd0, step_base}) - 30'(control);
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
      step_loop <= return_to_good ? good_step : step_base;
      integral  <= return_to_good ? integral_good : '0;
    end else if (commit) begin
      step_loop <= step_clamped;
      integral  <= integral_new;
    end
  end

endmodule
