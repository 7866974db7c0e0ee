// Slot datapath of both channels: capture, gating, slot mapping and the eight bank pipelines.

module slot_pipeline (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // converters
  input  logic [47:0]       adc_tgt_data,
  input  logic [47:0]       adc_ref_data,

  // active and pending configuration
  input  logic [3:0]        act_window_log2,
  input  logic [3:0]        pend_window_log2,
  input  logic [7:0]        act_frames_m1,
  input  logic [7:0]        pend_frames_m1,
  input  logic [23:0]       act_weight_tgt,
  input  logic [23:0]       pend_weight_tgt,
  input  logic [23:0]       act_weight_ref,
  input  logic [23:0]       pend_weight_ref,
  input  logic [3:0]        act_shift_tgt,
  input  logic [3:0]        pend_shift_tgt,
  input  logic [3:0]        act_shift_ref,
  input  logic [3:0]        pend_shift_ref,

  // commands
  input  logic              cmd_start,
  input  logic              cmd_stop,
  input  logic              cmd_drain,
  input  logic              cmd_dump,
  input  logic              cmd_dump_channel,

  // run control
  input  logic [23:0]       step_next,
  output logic              run_load,
  output logic              run_first_after_start,
  output logic [19:0]       run_points,
  output logic              run_abandon,
  output logic              core_running,
  output logic              core_dumping,
  output logic              core_idle,

  // write stream, one entry per lane
  output logic [3:0]        wr_valid,
  output logic [3:0][10:0]  wr_slot,
  output logic [3:0][1:0]   wr_count,
  output logic [3:0]        wr_run,
  output logic [3:0]        wr_final,
  output logic [3:0]        wr_last,
  output logic [3:0]        wr_first,
  output logic [3:0][31:0]  wr_sum_tgt,
  output logic [3:0][31:0]  wr_sum_ref,
  output logic [3:0][16:0]  wr_points_tgt,
  output logic [3:0][16:0]  wr_points_ref,
  output logic [19:0]       wr_run_points,
  output logic [1:0]        wr_run_clipped,

  // window read-back
  output logic              dump_valid,
  output logic [31:0]       dump_data,
  output logic              dump_first,
  output logic              dump_last,
  input  logic              dump_ready
);

  logic [47:0]       tgt_samples;
  logic [47:0]       ref_samples;
  logic [1:0]        load_new_run;
  logic [1:0][15:0]  point_tgt;
  logic [1:0][15:0]  point_ref;
  logic [1:0]        clipped_tgt;
  logic [1:0]        clipped_ref;

  logic [1:0]        pulse_valid;
  logic [1:0]        pulse_new_run;
  logic [1:0]        pulse_first;
  logic [1:0]        pulse_last;
  logic [1:0]        pulse_final;
  logic [1:0]        pulse_run;
  logic [10:0]       pulse_slot0;
  logic [10:0]       pulse_slot1;
  logic              pipe_empty;

  logic [3:0][8:0]   tag_row;
  logic [3:0]        tag_value;
  logic [3:0]        tag_set;
  logic              tag_clear;

  logic [3:0]        access_valid;
  logic [3:0][8:0]   access_row;
  logic [3:0]        access_tag;
  logic [3:0][1:0]   access_count;
  logic [3:0]        access_run;
  logic [3:0]        access_final;
  logic [3:0]        access_last;
  logic [3:0]        access_first;
  logic [3:0][16:0]  access_points_tgt;
  logic [3:0][16:0]  access_points_ref;

  logic              read_valid;
  logic              read_channel;
  logic [10:0]       read_slot;
  logic [3:0][31:0]  read_data_tgt;
  logic [3:0][31:0]  read_data_ref;

  // input registers and gate units
  adc_capture capture (
    .clk          (clk),
    .adc_tgt_data (adc_tgt_data),
    .adc_ref_data (adc_ref_data),
    .tgt_samples  (tgt_samples),
    .ref_samples  (ref_samples)
  );

  gate_unit gate_tgt (
    .clk           (clk),
    .samples       (tgt_samples),
    .pulse_new_run (load_new_run),
    .act_weight    (act_weight_tgt),
    .pend_weight   (pend_weight_tgt),
    .act_shift     (act_shift_tgt),
    .pend_shift    (pend_shift_tgt),
    .point         (point_tgt),
    .clipped       (clipped_tgt)
  );

  gate_unit gate_ref (
    .clk           (clk),
    .samples       (ref_samples),
    .pulse_new_run (load_new_run),
    .act_weight    (act_weight_ref),
    .pend_weight   (pend_weight_ref),
    .act_shift     (act_shift_ref),
    .pend_shift    (pend_shift_ref),
    .point         (point_ref),
    .clipped       (clipped_ref)
  );

  // run control and slots
  slot_mapper mapper (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .act_window_log2       (act_window_log2),
    .pend_window_log2      (pend_window_log2),
    .act_frames_m1         (act_frames_m1),
    .pend_frames_m1        (pend_frames_m1),
    .step_next             (step_next),
    .cmd_start             (cmd_start),
    .cmd_stop              (cmd_stop),
    .cmd_drain             (cmd_drain),
    .dumping               (core_dumping),
    .load_new_run          (load_new_run),
    .run_load              (run_load),
    .run_first_after_start (run_first_after_start),
    .pulse_valid           (pulse_valid),
    .pulse_new_run         (pulse_new_run),
    .pulse_first           (pulse_first),
    .pulse_last            (pulse_last),
    .pulse_final           (pulse_final),
    .pulse_run             (pulse_run),
    .pulse_slot0           (pulse_slot0),
    .pulse_slot1           (pulse_slot1),
    .run_points            (run_points),
    .run_abandon           (run_abandon),
    .pipe_empty            (pipe_empty),
    .core_running          (core_running),
    .core_idle             (core_idle)
  );

  // clipped flags of each run
  clip_tracker clips (
    .clk         (clk),
    .pulse_valid (pulse_valid),
    .pulse_first (pulse_first),
    .pulse_last  (pulse_last),
    .clipped_tgt (clipped_tgt),
    .clipped_ref (clipped_ref),
    .run_clipped (wr_run_clipped)
  );

  // lane routing and tags
  slip_arbiter arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .pulse_valid       (pulse_valid),
    .pulse_new_run     (pulse_new_run),
    .pulse_first       (pulse_first),
    .pulse_last        (pulse_last),
    .pulse_final       (pulse_final),
    .pulse_run         (pulse_run),
    .pulse_slot0       (pulse_slot0),
    .pulse_slot1       (pulse_slot1),
    .point_tgt         (point_tgt),
    .point_ref         (point_ref),
    .tag_row           (tag_row),
    .tag_value         (tag_value),
    .tag_set           (tag_set),
    .tag_clear         (tag_clear),
    .access_valid      (access_valid),
    .access_row        (access_row),
    .access_tag        (access_tag),
    .access_count      (access_count),
    .access_run        (access_run),
    .access_final      (access_final),
    .access_last       (access_last),
    .access_first      (access_first),
    .access_points_tgt (access_points_tgt),
    .access_points_ref (access_points_ref)
  );

  slot_tags tags (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .read_row  (tag_row),
    .read_tag  (tag_value),
    .dump_read (read_valid),
    .dump_row  (read_slot[10:2]),
    .set       (tag_set),
    .clear     (tag_clear)
  );

  // bank pipelines; the target lanes carry the control fields of the write stream
  for (genvar g = 0; g < 4; g++) begin : lane

    logic [8:0] tgt_row;
    logic [5:0] tgt_side;
    // the reference lane repeats the target lane's control fields
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] ref_row;
    logic       ref_side;
    logic       ref_valid;
    /* verilator lint_on UNUSEDSIGNAL */
    logic       dump_read_tgt;
    logic       dump_read_ref;

    assign dump_read_tgt = read_valid && !read_channel && read_slot[1:0] == 2'(g);
    assign dump_read_ref = read_valid && read_channel && read_slot[1:0] == 2'(g);

    bank_rmw #(
      .SIDE_WIDTH (6)
    ) bank_tgt (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (access_valid[g]),
      .in_row    (access_row[g]),
      .in_tag    (access_tag[g]),
      .in_points (access_points_tgt[g]),
      .in_side   ({access_count[g], access_run[g], access_final[g], access_last[g], access_first[g]}),
      .dump_read (dump_read_tgt),
      .dump_row  (read_slot[10:2]),
      .read_data (read_data_tgt[g]),
      .wr_valid  (wr_valid[g]),
      .wr_row    (tgt_row),
      .wr_sum    (wr_sum_tgt[g]),
      .wr_points (wr_points_tgt[g]),
      .wr_side   (tgt_side)
    );

    bank_rmw #(
      .SIDE_WIDTH (1)
    ) bank_ref (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (access_valid[g]),
      .in_row    (access_row[g]),
      .in_tag    (access_tag[g]),
      .in_points (access_points_ref[g]),
      .in_side   (1'b0),
      .dump_read (dump_read_ref),
      .dump_row  (read_slot[10:2]),
      .read_data (read_data_ref[g]),
      .wr_valid  (ref_valid),
      .wr_row    (ref_row),
      .wr_sum    (wr_sum_ref[g]),
      .wr_points (wr_points_ref[g]),
      .wr_side   (ref_side)
    );

    assign wr_slot[g]  = {tgt_row, 2'(g)};
    assign wr_count[g] = tgt_side[5:4];
    assign wr_run[g]   = tgt_side[3];
    assign wr_final[g] = tgt_side[2];
    assign wr_last[g]  = tgt_side[1];
    assign wr_first[g] = tgt_side[0];

  end

  // The next run's last access is at least 25 cycles away, so the held count is still valid
  // when this run's last access leaves W.
  assign wr_run_points = run_points;

  // window read-back
  window_dump dump (
    .clk              (clk),
    .rst_n            (rst_n),
    .cmd_dump         (cmd_dump),
    .cmd_dump_channel (cmd_dump_channel),
    .window_log2      (act_window_log2),
    .pipe_empty       (pipe_empty),
    .read_valid       (read_valid),
    .read_channel     (read_channel),
    .read_slot        (read_slot),
    .read_tags        (tag_value),
    .read_data_tgt    (read_data_tgt),
    .read_data_ref    (read_data_ref),
    .dumping          (core_dumping),
    .dump_valid       (dump_valid),
    .dump_data        (dump_data),
    .dump_first       (dump_first),
    .dump_last        (dump_last),
    .dump_ready       (dump_ready)
  );

endmodule
