// Montilla-LOS dual-comb linear optical sampling ranging engine, top level
module los_engine #(
  // fit half-width h, the sizing parameter of the peak fit (1 to 4)
  parameter int FIT_HALF_WIDTH = 1
) (
  input  logic        fr_fast_clk,
  input  logic        fr_slow_clk,
  input  logic        core_rst_n,
  input  logic [47:0] adc_tgt_data,
  input  logic [47:0] adc_ref_data,
  input  logic        sys_clk,
  input  logic        sys_rst_n,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_last,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_last,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // clocks and resets
  wire         core_clk;
  wire         sys_clk_int;
  logic        core_rst_sync_n;
  logic        sys_rst_sync_n;
  logic        sys_parse_rst_n;
  // also sampled as a level by the packet formatter, through its own synchronizer
  /* verilator lint_off SYNCASYNCNET */
  logic        sys_core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        sys_core_ready;
  logic        sys_fast_on;
  logic        sys_slow_on;
  logic        select_slow;

  // register access
  logic        reg_wr_en;
  logic        reg_rd_en;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wr_data;
  logic [31:0] reg_rd_data;
  logic        reg_wr_ready;
  logic        reg_rd_ready;
  logic        bad_packet;

  // configuration crossing
  logic        send_valid;
  logic [39:0] send_word;
  logic        send_idle;
  logic        recv_valid;
  logic [39:0] recv_word;
  logic        recv_done;

  // configuration copies
  logic [3:0]  act_window_log2;
  logic [3:0]  pend_window_log2;
  logic [7:0]  act_frames_m1;
  logic [7:0]  pend_frames_m1;
  logic [23:0] act_weight_tgt;
  logic [23:0] pend_weight_tgt;
  logic [23:0] act_weight_ref;
  logic [23:0] pend_weight_ref;
  logic [3:0]  act_shift_tgt;
  logic [3:0]  pend_shift_tgt;
  logic [3:0]  act_shift_ref;
  logic [3:0]  pend_shift_ref;
  logic [23:0] cfg_step_fast;
  logic [23:0] cfg_step_slow;
  logic        cfg_step_dirty;
  logic        cfg_loop_enable;
  logic [3:0]  cfg_kp;
  logic [3:0]  cfg_ki;
  logic [26:0] cfg_setpoint;
  logic        core_mode;

  // commands and run control
  logic        cmd_start;
  logic        cmd_stop;
  logic        cmd_drain;
  logic        cmd_dump;
  logic        cmd_dump_channel;
  logic [23:0] step_next;
  logic        run_load;
  logic        run_first_after_start;
  logic        run_abandon;
  logic        core_running;
  logic        core_dumping;
  logic        core_idle;

  // write stream
  logic [3:0]        wr_valid;
  logic [3:0][10:0]  wr_slot;
  logic [3:0][1:0]   wr_count;
  logic [3:0]        wr_run;
  logic [3:0]        wr_final;
  logic [3:0]        wr_last;
  logic [3:0]        wr_first;
  logic [3:0][31:0]  wr_sum_tgt;
  logic [3:0][31:0]  wr_sum_ref;
  logic [3:0][16:0]  wr_points_tgt;
  logic [3:0][16:0]  wr_points_ref;
  logic [19:0]       wr_run_points;
  logic [1:0]        wr_run_clipped;

  // window dump and result FIFO
  logic        dump_valid;
  logic [31:0] dump_data;
  logic        dump_first;
  logic        dump_last;
  logic        dump_ready;
  logic        fifo_wr_en;
  logic [33:0] fifo_wr_data;
  logic [4:0]  fifo_wr_free;
  logic        fifo_rd_en;
  logic        fifo_rd_valid;
  logic [33:0] fifo_rd_data;

  // chains are stitched after the floorplan
  assign scan_out = '0;

  clock_reset u_clock_reset (
    .fr_fast_clk         (fr_fast_clk),
    .fr_slow_clk         (fr_slow_clk),
    .sys_clk             (sys_clk),
    .scan_clk            (scan_clk),
    .scan_mode           (scan_mode),
    .core_rst_n          (core_rst_n),
    .sys_rst_n           (sys_rst_n),
    .select_slow         (select_slow),
    .core_clk            (core_clk),
    .sys_clk_int         (sys_clk_int),
    .core_rst_sync_n     (core_rst_sync_n),
    .sys_rst_sync_n      (sys_rst_sync_n),
    .sys_parse_rst_n     (sys_parse_rst_n),
    .sys_core_rst_sync_n (sys_core_rst_sync_n),
    .sys_core_ready      (sys_core_ready),
    .sys_fast_on         (sys_fast_on),
    .sys_slow_on         (sys_slow_on)
  );

  packet_port u_packet_port (
    .clk           (sys_clk_int),
    .rst_n         (sys_rst_sync_n),
    .parse_rst_n   (sys_parse_rst_n),
    .core_rst_n    (sys_core_rst_sync_n),
    .core_ready    (sys_core_ready),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .reg_wr_en     (reg_wr_en),
    .reg_rd_en     (reg_rd_en),
    .reg_addr      (reg_addr),
    .reg_wr_data   (reg_wr_data),
    .reg_rd_data   (reg_rd_data),
    .reg_wr_ready  (reg_wr_ready),
    .reg_rd_ready  (reg_rd_ready),
    .bad_packet    (bad_packet),
    .fifo_rd_valid (fifo_rd_valid),
    .fifo_rd_data  (fifo_rd_data),
    .fifo_rd_en    (fifo_rd_en)
  );

  config_regs u_config_regs (
    .clk          (sys_clk_int),
    .rst_n        (sys_core_rst_sync_n),
    .reg_wr_en    (reg_wr_en),
    .reg_rd_en    (reg_rd_en),
    .reg_addr     (reg_addr),
    .reg_wr_data  (reg_wr_data),
    .reg_rd_data  (reg_rd_data),
    .reg_wr_ready (reg_wr_ready),
    .reg_rd_ready (reg_rd_ready),
    .bad_packet   (bad_packet),
    .send_valid   (send_valid),
    .send_word    (send_word),
    .send_idle    (send_idle),
    .core_running (core_running),
    .core_dumping (core_dumping),
    .core_ready   (sys_core_ready),
    .fast_on      (sys_fast_on),
    .slow_on      (sys_slow_on),
    .select_slow  (select_slow)
  );

  cdc_handshake #(
    .WIDTH (40)
  ) u_config_cdc (
    .sys_clk    (sys_clk_int),
    .sys_rst_n  (sys_core_rst_sync_n),
    .send_valid (send_valid),
    .send_word  (send_word),
    .send_idle  (send_idle),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_sync_n),
    .recv_valid (recv_valid),
    .recv_word  (recv_word),
    .recv_done  (recv_done)
  );

  config_shadow u_config_shadow (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .recv_valid       (recv_valid),
    .recv_word        (recv_word),
    .recv_done        (recv_done),
    .run_load         (run_load),
    .core_running     (core_running),
    .core_dumping     (core_dumping),
    .core_idle        (core_idle),
    .act_window_log2  (act_window_log2),
    .pend_window_log2 (pend_window_log2),
    .act_frames_m1    (act_frames_m1),
    .pend_frames_m1   (pend_frames_m1),
    .act_weight_tgt   (act_weight_tgt),
    .pend_weight_tgt  (pend_weight_tgt),
    .act_weight_ref   (act_weight_ref),
    .pend_weight_ref  (pend_weight_ref),
    .act_shift_tgt    (act_shift_tgt),
    .pend_shift_tgt   (pend_shift_tgt),
    .act_shift_ref    (act_shift_ref),
    .pend_shift_ref   (pend_shift_ref),
    .cfg_step_fast    (cfg_step_fast),
    .cfg_step_slow    (cfg_step_slow),
    .cfg_step_dirty   (cfg_step_dirty),
    .cfg_loop_enable  (cfg_loop_enable),
    .cfg_kp           (cfg_kp),
    .cfg_ki           (cfg_ki),
    .cfg_setpoint     (cfg_setpoint),
    .core_mode        (core_mode),
    .cmd_start        (cmd_start),
    .cmd_stop         (cmd_stop),
    .cmd_drain        (cmd_drain),
    .cmd_dump         (cmd_dump),
    .cmd_dump_channel (cmd_dump_channel)
  );

  async_fifo #(
    .WIDTH      (34),
    .DEPTH_LOG2 (4)
  ) u_result_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_sync_n),
    .scan_en  (scan_en),
    .wr_en    (fifo_wr_en),
    .wr_data  (fifo_wr_data),
    .wr_free  (fifo_wr_free),
    .rd_clk   (sys_clk_int),
    .rd_rst_n (sys_core_rst_sync_n),
    .rd_en    (fifo_rd_en),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data)
  );

  slot_pipeline u_slot_pipeline (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .adc_tgt_data          (adc_tgt_data),
    .adc_ref_data          (adc_ref_data),
    .act_window_log2       (act_window_log2),
    .pend_window_log2      (pend_window_log2),
    .act_frames_m1         (act_frames_m1),
    .pend_frames_m1        (pend_frames_m1),
    .act_weight_tgt        (act_weight_tgt),
    .pend_weight_tgt       (pend_weight_tgt),
    .act_weight_ref        (act_weight_ref),
    .pend_weight_ref       (pend_weight_ref),
    .act_shift_tgt         (act_shift_tgt),
    .pend_shift_tgt        (pend_shift_tgt),
    .act_shift_ref         (act_shift_ref),
    .pend_shift_ref        (pend_shift_ref),
    .cmd_start             (cmd_start),
    .cmd_stop              (cmd_stop),
    .cmd_drain             (cmd_drain),
    .cmd_dump              (cmd_dump),
    .cmd_dump_channel      (cmd_dump_channel),
    .step_next             (step_next),
    .run_load              (run_load),
    .run_first_after_start (run_first_after_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .run_points            (),
    /* verilator lint_on PINCONNECTEMPTY */
    .run_abandon           (run_abandon),
    .core_running          (core_running),
    .core_dumping          (core_dumping),
    .core_idle             (core_idle),
    .wr_valid              (wr_valid),
    .wr_slot               (wr_slot),
    .wr_count              (wr_count),
    .wr_run                (wr_run),
    .wr_final              (wr_final),
    .wr_last               (wr_last),
    .wr_first              (wr_first),
    .wr_sum_tgt            (wr_sum_tgt),
    .wr_sum_ref            (wr_sum_ref),
    .wr_points_tgt         (wr_points_tgt),
    .wr_points_ref         (wr_points_ref),
    .wr_run_points         (wr_run_points),
    .wr_run_clipped        (wr_run_clipped),
    .dump_valid            (dump_valid),
    .dump_data             (dump_data),
    .dump_first            (dump_first),
    .dump_last             (dump_last),
    .dump_ready            (dump_ready)
  );

  fit_path #(
    .FIT_HALF_WIDTH (FIT_HALF_WIDTH)
  ) u_fit_path (
    .clk                   (core_clk),
    .rst_n                 (core_rst_sync_n),
    .scan_en               (scan_en),
    .wr_valid              (wr_valid),
    .wr_slot               (wr_slot),
    .wr_count              (wr_count),
    .wr_run                (wr_run),
    .wr_final              (wr_final),
    .wr_last               (wr_last),
    .wr_first              (wr_first),
    .wr_sum_tgt            (wr_sum_tgt),
    .wr_sum_ref            (wr_sum_ref),
    .wr_points_tgt         (wr_points_tgt),
    .wr_points_ref         (wr_points_ref),
    .wr_run_points         (wr_run_points),
    .wr_run_clipped        (wr_run_clipped),
    .run_abandon           (run_abandon),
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
    .act_frames_m1         (act_frames_m1),
    .step_next             (step_next),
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
