diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 09:13:20.079299614 +0000
+++ b/design.json	2026-12-23 09:13:20.237170104 +0000
@@ -17,6 +17,7 @@
     "rtl/slot_mapper.sv",
     "rtl/slip_arbiter.sv",
     "rtl/slot_tags.sv",
+    "rtl/clip_tracker.sv",
     "rtl/sram_512x32.sv",
     "rtl/bank_rmw.sv",
     "rtl/window_dump.sv",
diff -ruN a/rtl/clip_tracker.sv b/rtl/clip_tracker.sv
--- a/rtl/clip_tracker.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/clip_tracker.sv	2026-12-23 09:13:20.231318326 +0000
@@ -0,0 +1,37 @@
+// Clipped flags of both channels: one for the run in progress and one for the last closed run,
+// from each point's clipped bit and the mapper's pulse fields, taken pulse 0 first. The first pulse
+// of a run clears the open flag whether or not it is valid, and the last pulse copies it with its
+// own bit. Every flag is written before it is read, so none has a reset.
+module clip_tracker (
+  input  logic       clk,
+  input  logic [1:0] pulse_valid,
+  input  logic [1:0] pulse_first,
+  input  logic [1:0] pulse_last,
+  input  logic [1:0] clipped_tgt,
+  input  logic [1:0] clipped_ref,
+  output logic [1:0] run_clipped
+);
+
+  logic [1:0][1:0] clipped;
+  logic [1:0]      open_flag;
+  logic [1:0]      after0;
+  logic [1:0]      after1;
+
+  assign clipped = {clipped_ref, clipped_tgt};
+
+  for (genvar c = 0; c < 2; c++) begin : channel
+
+    assign after0[c] = (!pulse_first[0] && open_flag[c]) || (pulse_valid[0] && clipped[c][0]);
+    assign after1[c] = (!pulse_first[1] && after0[c]) || (pulse_valid[1] && clipped[c][1]);
+
+    always_ff @(posedge clk) begin
+      open_flag[c] <= after1[c];
+      if (pulse_last[1])
+        run_clipped[c] <= after1[c];
+      else if (pulse_last[0])
+        run_clipped[c] <= after0[c];
+    end
+
+  end
+
+endmodule
diff -ruN a/rtl/fit_path.sv b/rtl/fit_path.sv
--- a/rtl/fit_path.sv	2026-12-23 09:13:20.078530773 +0000
+++ b/rtl/fit_path.sv	2026-12-23 09:13:20.234177074 +0000
@@ -18,6 +18,7 @@
   input  logic [3:0][16:0]      wr_points_tgt,
   input  logic [3:0][16:0]      wr_points_ref,
   input  logic [19:0]           wr_run_points,
+  input  logic [1:0]            wr_run_clipped,
   input  logic                  run_abandon,
 
   // run starts from the mapper
@@ -64,6 +65,8 @@
   logic [23:0]   fit_step;
   logic [7:0]    fit_frames_m1;
   logic [19:0]   fit_run_points;
+  logic          fit_clipped_tgt;
+  logic          fit_clipped_ref;
   logic          fit_dropped;
   logic [15:0]   load_index;
   logic [23:0]   load_step;
@@ -83,6 +86,7 @@
   logic [3:0][16:0]   wr_points_tgt_q;
   logic [3:0][16:0]   wr_points_ref_q;
   logic [19:0]        wr_run_points_q;
+  logic [1:0]         wr_run_clipped_q;
   logic               run_abandon_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -108,6 +112,7 @@
     wr_points_tgt_q <= wr_points_tgt;
     wr_points_ref_q <= wr_points_ref;
     wr_run_points_q <= wr_run_points;
+    wr_run_clipped_q <= wr_run_clipped;
   end
 
   peak_fit #(
@@ -127,6 +132,7 @@
     .wr_points_tgt         (wr_points_tgt_q),
     .wr_points_ref         (wr_points_ref_q),
     .wr_run_points         (wr_run_points_q),
+    .wr_run_clipped        (wr_run_clipped_q),
     .run_abandon           (run_abandon_q),
     .run_load              (run_load),
     .run_first_after_start (run_first_after_start),
@@ -145,6 +151,8 @@
     .fit_step              (fit_step),
     .fit_frames_m1         (fit_frames_m1),
     .fit_run_points        (fit_run_points),
+    .fit_clipped_tgt       (fit_clipped_tgt),
+    .fit_clipped_ref       (fit_clipped_ref),
     .fit_dropped           (fit_dropped)
   );
 
@@ -188,6 +196,8 @@
     .fit_step              (fit_step),
     .fit_frames_m1         (fit_frames_m1),
     .fit_run_points        (fit_run_points),
+    .fit_clipped_tgt       (fit_clipped_tgt),
+    .fit_clipped_ref       (fit_clipped_ref),
     .fit_dropped           (fit_dropped),
     .loop_recovery         (loop_recovery),
     .dump_valid            (dump_valid),
diff -ruN a/rtl/gate_unit.sv b/rtl/gate_unit.sv
--- a/rtl/gate_unit.sv	2026-12-23 09:13:20.078608568 +0000
+++ b/rtl/gate_unit.sv	2026-12-23 09:13:20.231175929 +0000
@@ -1,5 +1,5 @@
 // Gate unit of one channel. Each pulse's two samples are weighted and summed into a point,
-// v = (w0*s0 + w1*s1) >>> shift, saturated to 16 bits. The weights of a pulse come from the
+// v = (w0*s0 + w1*s1) >>> shift, saturated to 16 bits, with a clipped bit where it saturated. The weights of a pulse come from the
 // pending copy when the pulse starts or belongs to the run that starts in this cycle.
 // We split each 12x12 product into a 12x6 low half and a 12x6 high half, so the four stages
 // are: weight select, half products, 25-bit sum, shift and saturate.
@@ -12,7 +12,8 @@
   input  logic [23:0]      pend_weight,
   input  logic [3:0]       act_shift,
   input  logic [3:0]       pend_shift,
-  output logic [1:0][15:0] point
+  output logic [1:0][15:0] point,
+  output logic [1:0]       clipped
 );
 
   for (genvar i = 0; i < 2; i++) begin : pulse
@@ -28,6 +29,8 @@
     logic signed [24:0] sum;
     logic        [3:0]  sum_shift;
     logic signed [24:0] shifted;
+    logic               above;
+    logic               below;
 
     // weight select
     always_ff @(posedge clk) begin
@@ -53,14 +56,17 @@
 
     // shift and saturate
     assign shifted = sum >>> sum_shift;
+    assign above   = shifted > 25'sd32767;
+    assign below   = shifted < -25'sd32768;
 
     always_ff @(posedge clk) begin
-      if (shifted > 25'sd32767)
+      if (above)
         point[i] <= 16'h7FFF;
-      else if (shifted < -25'sd32768)
+      else if (below)
         point[i] <= 16'h8000;
       else
         point[i] <= shifted[15:0];
+      clipped[i] <= above || below;
     end
 
   end
diff -ruN a/rtl/los_engine.sv b/rtl/los_engine.sv
--- a/rtl/los_engine.sv	2026-12-23 09:13:20.078651158 +0000
+++ b/rtl/los_engine.sv	2026-12-23 09:13:20.237021656 +0000
@@ -108,6 +108,7 @@
   logic [3:0][16:0]  wr_points_tgt;
   logic [3:0][16:0]  wr_points_ref;
   logic [19:0]       wr_run_points;
+  logic [1:0]        wr_run_clipped;
 
   // window dump and result FIFO
   logic        dump_valid;
@@ -304,6 +305,7 @@
     .wr_points_tgt         (wr_points_tgt),
     .wr_points_ref         (wr_points_ref),
     .wr_run_points         (wr_run_points),
+    .wr_run_clipped        (wr_run_clipped),
     .dump_valid            (dump_valid),
     .dump_data             (dump_data),
     .dump_first            (dump_first),
@@ -328,6 +330,7 @@
     .wr_points_tgt         (wr_points_tgt),
     .wr_points_ref         (wr_points_ref),
     .wr_run_points         (wr_run_points),
+    .wr_run_clipped        (wr_run_clipped),
     .run_abandon           (run_abandon),
     .run_load              (run_load),
     .run_first_after_start (run_first_after_start),
diff -ruN a/rtl/peak_fit.sv b/rtl/peak_fit.sv
--- a/rtl/peak_fit.sv	2026-12-23 09:13:20.078728533 +0000
+++ b/rtl/peak_fit.sv	2026-12-23 09:13:20.235663360 +0000
@@ -21,6 +21,7 @@
   input  logic [3:0][16:0]      wr_points_tgt,
   input  logic [3:0][16:0]      wr_points_ref,
   input  logic [19:0]           wr_run_points,
+  input  logic [1:0]            wr_run_clipped,
   input  logic                  run_abandon,
 
   input  logic                  run_load,
@@ -41,6 +42,8 @@
   output logic [23:0]           fit_step,
   output logic [7:0]            fit_frames_m1,
   output logic [19:0]           fit_run_points,
+  output logic                  fit_clipped_tgt,
+  output logic                  fit_clipped_ref,
   output logic                  fit_dropped
 );
 
@@ -442,6 +445,7 @@
   logic [1:0][3:0]                            bank_window;
   run_info_t [1:0]                            bank_info;
   logic [1:0][19:0]                           bank_points;
+  logic [1:0]                                 close_clipped;
   logic [1:0][1:0][ENTRIES-1:0][SUM_W-1:0]    mirror_sum;
   logic [1:0][1:0][ENTRIES-1:0][COUNT_W-1:0]  mirror_count;
 
@@ -490,6 +494,13 @@
     end
   end
 
+  // The run that closes is the one fitted next, so its clipped flags need no bank of their own.
+  always_ff @(posedge clk) begin
+    if (d_close) begin
+      close_clipped <= wr_run_clipped;
+    end
+  end
+
   for (genvar ch = 0; ch < 2; ch++) begin : g_mirror_ch
     logic [1:0][10:0]         access_offset;
     logic [1:0]               access_hit;
@@ -909,6 +920,8 @@
   assign fit_step       = bank_info[fit_bank].step;
   assign fit_frames_m1  = bank_info[fit_bank].frames_m1;
   assign fit_run_points = bank_points[fit_bank];
+  assign fit_clipped_tgt = close_clipped[0];
+  assign fit_clipped_ref = close_clipped[1];
 
   // checks
   /* verilator lint_off SYNCASYNCNET */
diff -ruN a/rtl/result_path.sv b/rtl/result_path.sv
--- a/rtl/result_path.sv	2026-12-23 09:13:20.078805227 +0000
+++ b/rtl/result_path.sv	2026-12-23 09:13:20.236853090 +0000
@@ -16,6 +16,8 @@
   input  logic [23:0]        fit_step,
   input  logic [7:0]         fit_frames_m1,
   input  logic [19:0]        fit_run_points,
+  input  logic               fit_clipped_tgt,
+  input  logic               fit_clipped_ref,
   input  logic               fit_dropped,
   input  logic               loop_recovery,
 
@@ -46,6 +48,7 @@
   logic [7:0]    held_frames_m1;
   logic [19:0]   held_points;
   logic          held_recovery;
+  logic [1:0]    held_clipped;
 
   logic          record_room;
   logic          record_begin;
@@ -80,7 +83,7 @@
       3'd2:    record_word = {5'd0, held_pos_ref};
       3'd3:    record_word = {{4{range_value[27]}}, range_value};
       3'd4:    record_word = {held_frames_m1, held_step};
-      default: record_word = {held_recovery, 11'd0, held_points};
+      default: record_word = {held_recovery, 1'b0, held_clipped, 8'd0, held_points};
     endcase
   end
 
@@ -149,6 +152,7 @@
       held_frames_m1 <= '0;
       held_points    <= '0;
       held_recovery  <= 1'b0;
+      held_clipped   <= '0;
     end else begin
       if (record_arrives && !record_collides) begin
         held           <= 1'b1;
@@ -160,6 +164,7 @@
         held_frames_m1 <= fit_frames_m1;
         held_points    <= fit_run_points;
         held_recovery  <= loop_recovery;
+        held_clipped   <= {fit_clipped_ref, fit_clipped_tgt};
       end else if (record_refused || record_end) begin
         held <= 1'b0;
       end
diff -ruN a/rtl/slot_pipeline.sv b/rtl/slot_pipeline.sv
--- a/rtl/slot_pipeline.sv	2026-12-23 09:13:20.079003549 +0000
+++ b/rtl/slot_pipeline.sv	2026-12-23 09:13:20.232541619 +0000
@@ -52,6 +52,7 @@
   output logic [3:0][16:0]  wr_points_tgt,
   output logic [3:0][16:0]  wr_points_ref,
   output logic [19:0]       wr_run_points,
+  output logic [1:0]        wr_run_clipped,
 
   // window read-back
   output logic              dump_valid,
@@ -66,6 +67,8 @@
   logic [1:0]        load_new_run;
   logic [1:0][15:0]  point_tgt;
   logic [1:0][15:0]  point_ref;
+  logic [1:0]        clipped_tgt;
+  logic [1:0]        clipped_ref;
 
   logic [1:0]        pulse_valid;
   logic [1:0]        pulse_new_run;
@@ -116,7 +119,8 @@
     .pend_weight   (pend_weight_tgt),
     .act_shift     (act_shift_tgt),
     .pend_shift    (pend_shift_tgt),
-    .point         (point_tgt)
+    .point         (point_tgt),
+    .clipped       (clipped_tgt)
   );
 
   gate_unit gate_ref (
@@ -127,7 +131,8 @@
     .pend_weight   (pend_weight_ref),
     .act_shift     (act_shift_ref),
     .pend_shift    (pend_shift_ref),
-    .point         (point_ref)
+    .point         (point_ref),
+    .clipped       (clipped_ref)
   );
 
   // run control and slots
@@ -161,6 +166,17 @@
     .core_idle             (core_idle)
   );
 
+  // clipped flags of each run
+  clip_tracker clips (
+    .clk         (clk),
+    .pulse_valid (pulse_valid),
+    .pulse_first (pulse_first),
+    .pulse_last  (pulse_last),
+    .clipped_tgt (clipped_tgt),
+    .clipped_ref (clipped_ref),
+    .run_clipped (wr_run_clipped)
+  );
+
   // lane routing and tags
   slip_arbiter arbiter (
     .clk               (clk),
