// Peak fit, tracking loop and result record path
module fit_path #(
  parameter int FIT_HALF_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // write stream from the slot pipeline
  input  logic [3:0]            wr_valid,
  input  logic [3:0][10:0]      wr_slot,
  input  logic [3:0][1:0]       wr_count,
  input  logic [3:0]            wr_run,
  input  logic [3:0]            wr_final,
  input  logic [3:0]            wr_last,
  input  logic [3:0]            wr_first,
  input  logic [3:0][31:0]      wr_sum_tgt,
  input  logic [3:0][31:0]      wr_sum_ref,
  input  logic [3:0][16:0]      wr_points_tgt,
  input  logic [3:0][16:0]      wr_points_ref,
  input  logic [19:0]           wr_run_points,
  input  logic [1:0]            wr_run_clipped,
  input  logic                  run_abandon,

  // run starts from the mapper
  input  logic                  run_load,
  input  logic                  run_first_after_start,
  input  logic                  core_running,

  // active configuration
  input  logic                  cfg_loop_enable,
  input  logic [3:0]            cfg_kp,
  input  logic [3:0]            cfg_ki,
  input  logic [26:0]           cfg_setpoint,
  input  logic [23:0]           cfg_step_fast,
  input  logic [23:0]           cfg_step_slow,
  input  logic                  cfg_step_dirty,
  input  logic                  core_mode,
  input  logic [3:0]            act_window_log2,
  input  logic [7:0]            act_frames_m1,

  // step of the next run, to the mapper
  output logic [23:0]           step_next,

  // window dump words
  input  logic                  dump_valid,
  input  logic [31:0]           dump_data,
  input  logic                  dump_first,
  input  logic                  dump_last,
  output logic                  dump_ready,

  // result FIFO write side
  output logic                  fifo_wr_en,
  output logic [33:0]           fifo_wr_data,
  input  logic [4:0]            fifo_wr_free
);

  logic          fit_done;
  logic [26:0]   fit_pos_tgt;
  logic [26:0]   fit_pos_ref;
  logic          fit_lost_tgt;
  logic          fit_lost_ref;
  logic          fit_filled_tgt;
  logic          fit_filled_ref;
  logic [15:0]   fit_run_index;
  logic [23:0]   fit_step;
  logic [7:0]    fit_frames_m1;
  logic [19:0]   fit_run_points;
  logic          fit_clipped_tgt;
  logic          fit_clipped_ref;
  logic          fit_dropped;
  logic [15:0]   load_index;
  logic [23:0]   load_step;
  logic          loop_recovery;

  // The bank pipelines sit across the block, so the write stream is registered here before any
  // logic reads it. The abandon flag moves with it to keep its place behind the last access.
  logic [3:0]         wr_valid_q;
  logic [3:0][10:0]   wr_slot_q;
  logic [3:0][1:0]    wr_count_q;
  logic [3:0]         wr_run_q;
  logic [3:0]         wr_final_q;
  logic [3:0]         wr_last_q;
  logic [3:0]         wr_first_q;
  logic [3:0][31:0]   wr_sum_tgt_q;
  logic [3:0][31:0]   wr_sum_ref_q;
  logic [3:0][16:0]   wr_points_tgt_q;
  logic [3:0][16:0]   wr_points_ref_q;
  logic [19:0]        wr_run_points_q;
  logic [1:0]         wr_run_clipped_q;
  logic               run_abandon_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q    <= '0;
      run_abandon_q <= 1'b0;
    end else begin
      wr_valid_q    <= wr_valid;
      run_abandon_q <= run_abandon;
    end
  end

  // data of the stream, used only where its valid bit is set
  always_ff @(posedge clk) begin
    wr_slot_q       <= wr_slot;
    wr_count_q      <= wr_count;
    wr_run_q        <= wr_run;
    wr_final_q      <= wr_final;
    wr_last_q       <= wr_last;
    wr_first_q      <= wr_first;
    wr_sum_tgt_q    <= wr_sum_tgt;
    wr_sum_ref_q    <= wr_sum_ref;
    wr_points_tgt_q <= wr_points_tgt;
    wr_points_ref_q <= wr_points_ref;
    wr_run_points_q <= wr_run_points;
    wr_run_clipped_q <= wr_run_clipped;
  end

  peak_fit #(
    .FIT_HALF_WIDTH (FIT_HALF_WIDTH)
  ) u_peak_fit (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .wr_valid              (wr_valid_q),
    .wr_slot               (wr_slot_q),
    .wr_count              (wr_count_q),
    .wr_run                (wr_run_q),
    .wr_final              (wr_final_q),
    .wr_last               (wr_last_q),
    .wr_first              (wr_first_q),
    .wr_sum_tgt            (wr_sum_tgt_q),
    .wr_sum_ref            (wr_sum_ref_q),
    .wr_points_tgt         (wr_points_tgt_q),
    .wr_points_ref         (wr_points_ref_q),
    .wr_run_points         (wr_run_points_q),
    .wr_run_clipped        (wr_run_clipped_q),
    .run_abandon           (run_abandon_q),
    .run_load              (run_load),
    .run_first_after_start (run_first_after_start),
    .act_window_log2       (act_window_log2),
    .act_frames_m1         (act_frames_m1),
    .load_index            (load_index),
    .load_step             (load_step),
    .fit_done              (fit_done),
    .fit_pos_tgt           (fit_pos_tgt),
    .fit_pos_ref           (fit_pos_ref),
    .fit_lost_tgt          (fit_lost_tgt),
    .fit_lost_ref          (fit_lost_ref),
    .fit_filled_tgt        (fit_filled_tgt),
    .fit_filled_ref        (fit_filled_ref),
    .fit_run_index         (fit_run_index),
    .fit_step              (fit_step),
    .fit_frames_m1         (fit_frames_m1),
    .fit_run_points        (fit_run_points),
    .fit_clipped_tgt       (fit_clipped_tgt),
    .fit_clipped_ref       (fit_clipped_ref),
    .fit_dropped           (fit_dropped)
  );

  track_loop u_track_loop (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .run_load              (run_load),
    .run_first_after_start (run_first_after_start),
    .core_running          (core_running),
    .cfg_loop_enable       (cfg_loop_enable),
    .cfg_kp                (cfg_kp),
    .cfg_ki                (cfg_ki),
    .cfg_setpoint          (cfg_setpoint),
    .cfg_step_fast         (cfg_step_fast),
    .cfg_step_slow         (cfg_step_slow),
    .cfg_step_dirty        (cfg_step_dirty),
    .core_mode             (core_mode),
    .act_window_log2       (act_window_log2),
    .fit_done              (fit_done),
    .fit_lost_ref          (fit_lost_ref),
    .fit_pos_ref           (fit_pos_ref),
    .fit_run_index         (fit_run_index),
    .fit_step              (fit_step),
    .step_next             (step_next),
    .load_index            (load_index),
    .load_step             (load_step),
    .loop_recovery         (loop_recovery)
  );

  result_path u_result_path (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .fit_done              (fit_done),
    .fit_pos_tgt           (fit_pos_tgt),
    .fit_pos_ref           (fit_pos_ref),
    .fit_lost_tgt          (fit_lost_tgt),
    .fit_lost_ref          (fit_lost_ref),
    .fit_filled_tgt        (fit_filled_tgt),
    .fit_filled_ref        (fit_filled_ref),
    .fit_run_index         (fit_run_index),
    .fit_step              (fit_step),
    .fit_frames_m1         (fit_frames_m1),
    .fit_run_points        (fit_run_points),
    .fit_clipped_tgt       (fit_clipped_tgt),
    .fit_clipped_ref       (fit_clipped_ref),
    .fit_dropped           (fit_dropped),
    .loop_recovery         (loop_recovery),
    .dump_valid            (dump_valid),
    .dump_data             (dump_data),
    .dump_first            (dump_first),
    .dump_last             (dump_last),
    .dump_ready            (dump_ready),
    .fifo_wr_en            (fifo_wr_en),
    .fifo_wr_data          (fifo_wr_data),
    .fifo_wr_free          (fifo_wr_free)
  );

endmodule
