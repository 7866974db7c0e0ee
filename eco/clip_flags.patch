diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/slot_mapper.sv",
     "rtl/slip_arbiter.sv",
     "rtl/slot_tags.sv",
+    "rtl/clip_tracker.sv",
     "rtl/sram_512x32.sv",
     "rtl/bank_rmw.sv",
     "rtl/window_dump.sv",
diff -ruN a/rtl/clip_tracker.sv b/rtl/clip_tracker.sv
--- a/rtl/clip_tracker.sv
+++ b/rtl/clip_tracker.sv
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
--- a/rtl/fit_path.sv
+++ b/rtl/fit_path.sv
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
--- a/rtl/gate_unit.sv
+++ b/rtl/gate_unit.sv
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
--- a/rtl/los_engine.sv
+++ b/rtl/los_engine.sv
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
--- a/rtl/peak_fit.sv
+++ b/rtl/peak_fit.sv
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
--- a/rtl/result_path.sv
+++ b/rtl/result_path.sv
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
--- a/rtl/slot_pipeline.sv
+++ b/rtl/slot_pipeline.sv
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
diff -ruN a/tb/los_engine_tb.sv b/tb/los_engine_tb.sv
--- a/tb/los_engine_tb.sv
+++ b/tb/los_engine_tb.sv
@@ -87,6 +87,14 @@
     $finish;
   endfunction
 
+  // A miss is counted and the run goes on, so that every wrong clipped flag is listed. The run
+  // fails at its end.
+  function automatic void miss(string msg);
+    if (finished) return;
+    errors++;
+    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, msg, $realtime);
+  endfunction
+
   function automatic void note(string msg);
     $display("[%0.1f ns] %s", $realtime, msg);
   endfunction
@@ -172,6 +180,49 @@
     return s;
   endfunction
 
+  // forced points for the clipping checks
+  typedef struct {
+    longint cycle;
+    int     pulse;
+    bit     tgt_on;
+    int     tgt_value;
+    bit     ref_on;
+    int     ref_value;
+  } forced_point_t;
+
+  forced_point_t forced[$];
+
+  // While the clipping checks run, the target takes w0 = 1, w1 = 16 and no shift, and the
+  // reference w0 = 1, w1 = 32 and a shift of 1.
+  function automatic logic [23:0] clip_weight(int channel);
+    return channel ? {12'd32, 12'd1} : {12'd16, 12'd1};
+  endfunction
+
+  // The samples are chosen for the largest sum that narrows to the value, so that the reference's
+  // -32,769 rests on the shift rounding -65,537 down.
+  function automatic logic [23:0] clip_samples(int channel, int value);
+    int     scale;
+    int     shift;
+    longint sum;
+    longint s0;
+    longint s1;
+    scale = channel ? 32 : 16;
+    shift = channel ? 1 : 0;
+    sum = (longint'(value) <<< shift) + (1 << shift) - 1;
+    s1 = (sum - wrap_mod(sum, scale)) / scale;
+    if (s1 > 2047) s1 = 2047;
+    if (s1 < -2048) s1 = -2048;
+    s0 = sum - scale * s1;
+    if (s0 > 2047 || s0 < -2048 || gate_value(int'(s0), int'(s1), clip_weight(channel), 4'(shift)) != value)
+      fail($sformatf("testbench cannot force point %0d on channel %0d", value, channel));
+    return {12'(s1), 12'(s0)};
+  endfunction
+
+  function automatic void force_point(longint cycle, int pulse, bit tgt_on, int tgt_value, bit ref_on, int ref_value);
+    forced.push_back('{cycle: cycle, pulse: pulse, tgt_on: tgt_on, tgt_value: tgt_value, ref_on: ref_on,
+                       ref_value: ref_value});
+  endfunction
+
   function automatic void make_data(output logic [47:0] tgt_bus, output logic [47:0] ref_bus);
     case (data_mode)
       DATA_RANDOM: begin
@@ -199,6 +250,12 @@
         end
       end
     endcase
+    foreach (forced[i]) if (forced[i].cycle == core_cycle) begin
+      int q;
+      q = forced[i].pulse;
+      if (forced[i].tgt_on) tgt_bus[24*q +: 24] = clip_samples(0, forced[i].tgt_value);
+      if (forced[i].ref_on) ref_bus[24*q +: 24] = clip_samples(1, forced[i].ref_value);
+    end
   endfunction
 
   // received packets waiting for the model
@@ -227,16 +284,22 @@
     while (dut_records.size() > 0) begin
       record_meta_t meta;
       string        why;
+      string        clip_why;
       match_t       m;
       dut_record_t  d;
       d = dut_records[0];
       m = MATCH_NO;
+      clip_why = "";
       if (old_cands != null && $realtime > abort_until) old_cands = null;
       if (old_cands != null) begin
         m = old_cands.match_record(d.words, d.lenient, 1'b1, meta, why);
-        if (m != MATCH_YES) m = MATCH_NO;
+        if (m == MATCH_YES) clip_why = old_cands.clip_why;
+        else m = MATCH_NO;
+      end
+      if (m != MATCH_YES) begin
+        m = cands.match_record(d.words, d.lenient, drops_allowed || d.lenient, meta, why);
+        clip_why = cands.clip_why;
       end
-      if (m != MATCH_YES) m = cands.match_record(d.words, d.lenient, drops_allowed || d.lenient, meta, why);
       if (m == MATCH_LATER) begin
         if (core_cycle - d.arrival > 40000) fail($sformatf("record %s never explained by the model", record_text(d.words)));
         return;
@@ -247,6 +310,7 @@
       end
       void'(dut_records.pop_front());
       records_seen++;
+      if (clip_why != "") miss($sformatf("record %s: %s", record_text(d.words), clip_why));
       if (verbose) note($sformatf("record %s matched (%0d candidates, run 0 at %0d cycles after its command)",
                                   record_text(d.words), cands.cands.size(), meta.start_offset));
       if (verbose) note(cands.matched_detail);
@@ -930,6 +994,11 @@
     expect_int("sample 3", sample_of(bus, 3), 2047);
     expect_int("sum saturation", sat32(64'sd2147483647 + 5), 2147483647);
     expect_int("sum saturation low", sat32(-64'sd2147483648 - 1), -64'sd2147483648);
+    expect_int("32,767 not clipped", gate_clipped(15, 2047, {12'd16, 12'd1}, 0), 0);
+    expect_int("32,768 clipped", gate_clipped(16, 2047, {12'd16, 12'd1}, 0), 1);
+    expect_int("-32,768 not clipped", gate_clipped(1, -2048, {12'd32, 12'd1}, 1), 0);
+    expect_int("-32,769 clipped after the shift", gate_clipped(-1, -2048, {12'd32, 12'd1}, 1), 1);
+    expect_int("largest product clipped", gate_clipped(-2048, -2048, {12'h800, 12'h800}, 8), 1);
 
     // vertex with h = 1: averages 160, 320, 240 give +1/6 slot
     sums = new[5];
@@ -968,11 +1037,40 @@
     m.accept_start(0, 0, 0);
     m.start_run0();
     repeat (60) m.take_cycle('0, '0);
-    expect_int("run length", m.records[0][5], 52);
+    expect_int("run length", m.records[0][5][19:0], 52);
     expect_int("second run index", m.records[1][0][15:0], 1);
     expect_int("second run start", m.metas[1].first_pulse, 52);
     expect_int("range sign", m.records[0][3], 0);
 
+    // Clipped flags at the boundaries of that run length. Run 1 starts at pulse 52 (pulse 0 of
+    // cycle 26) and run 2 at pulse 103 (pulse 1 of cycle 51). Run 0 ends with a clipped reference,
+    // run 1 starts with a clipped target and ends with a clipped reference on pulse 0 of cycle 51.
+    m = new;
+    config_write(m.pend, REG_WINDOW, 6);
+    config_write(m.pend, REG_FRAMES, 0);
+    config_write(m.pend, REG_STEP_FAST, 32'h500000);
+    config_write(m.pend, REG_WEIGHT_TGT, {4'b0, 12'd16, 4'b0, 12'd1});
+    config_write(m.pend, REG_WEIGHT_REF, {4'b0, 12'd16, 4'b0, 12'd1});
+    config_write(m.pend, REG_SHIFT, 32'h0);
+    m.accept_start(0, 0, 0);
+    m.start_run0();
+    for (int i = 0; i < 80; i++) begin
+      logic [47:0] tgt_bus;
+      logic [47:0] ref_bus;
+      tgt_bus = '0;
+      ref_bus = '0;
+      if (i == 25) ref_bus[47:24] = {12'd2047, 12'd16};
+      if (i == 26) tgt_bus[23:0] = {12'd2047, 12'd16};
+      if (i == 51) ref_bus[23:0] = {12'h800, 12'hFFF};
+      m.take_cycle(tgt_bus, ref_bus);
+    end
+    expect_int("run 1 first pulse", m.metas[1].first_pulse, 52);
+    expect_int("run 2 first pulse", m.metas[2].first_pulse, 103);
+    expect_int("run 0 clipped flags", m.records[0][5][29:28], 2'b10);
+    expect_int("run 1 clipped flags", m.records[1][5][29:28], 2'b11);
+    expect_int("run 2 clipped flags", m.records[2][5][29:28], 2'b00);
+    expect_int("run 1 points with flags", m.records[1][5][19:0], 51);
+
     // loop error round the window, and an integrator that moves on a fraction of a slot
     expect_int("error below slot 0", loop_error(27'((2048 << 16) - 6554), 27'd0, 4'd11), -6554);
     expect_int("error above slot 0", loop_error(27'(3 << 15), 27'd0, 4'd11), 3 << 15);
@@ -1135,6 +1233,266 @@
     peak_ref = 33.8;
     wait_run_start(2);
     stop_and_dump();
+    test_clip();
+  endtask
+
+  // clipped flags of chosen runs
+  typedef struct {
+    string      part;
+    int         first;
+    int         run;
+    logic [1:0] flags;
+    bit         needed;
+  } clip_expect_t;
+
+  clip_expect_t clip_expects[$];
+
+  // {reference, target}, as word 5 bits 29 and 28, for a run of the acquisition whose records start at matched_records[first]
+  function automatic void clip_expect(string part, int first, int run, logic [1:0] flags, bit needed = 1'b1);
+    clip_expects.push_back('{part: part, first: first, run: run, flags: flags, needed: needed});
+  endfunction
+
+  function automatic bit clip_claimed(int first, int run);
+    foreach (clip_expects[i]) if (clip_expects[i].first == first && clip_expects[i].run == run) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // called once every record of the acquisition has arrived, and before the next one starts
+  function automatic void clip_verify();
+    foreach (clip_expects[k]) begin
+      clip_expect_t e;
+      int i;
+      e = clip_expects[k];
+      i = -1;
+      for (int j = e.first; j < matched_records.size() && i < 0; j++)
+        if (int'(matched_records[j][0][15:0]) == e.run) i = j;
+      if (i < 0) begin
+        if (e.needed) miss($sformatf("clipping, %s: no record of run %0d", e.part, e.run));
+      end else if (matched_records[i][5][29:28] != e.flags) begin
+        miss($sformatf("clipping, %s: run %0d gave %s, clipped flags %b, expected %b", e.part, e.run,
+                       record_text(matched_records[i]), matched_records[i][5][29:28], e.flags));
+      end else begin
+        note($sformatf("clipping, %s: run %0d has flags %b", e.part, e.run, e.flags));
+      end
+    end
+    clip_expects.delete();
+  endfunction
+
+  // the records received and dropped since matched_records[first] account for every run
+  function automatic void clip_count(string what, int first, int runs);
+    int received;
+    int dropped;
+    received = matched_records.size() - first;
+    dropped = 0;
+    for (int i = first; i < matched_records.size(); i++) dropped += matched_records[i][0][23:16];
+    if (received == 0 || received + dropped != runs)
+      miss($sformatf("clipping, %s: %0d records and %0d dropped, for %0d runs", what, received, dropped, runs));
+    else note($sformatf("clipping, %s: %0d records and %0d dropped for %0d runs", what, received, dropped, runs));
+  endfunction
+
+  function automatic void clip_aligned();
+    if (cands.cands.size() != 1)
+      fail($sformatf("testbench needs the core's alignment, but the model keeps %0d candidates", cands.cands.size()));
+  endfunction
+
+  // Run 0 is fitted round slot 0 with no tracker, so its record may fit several starts of it.
+  task automatic clip_align();
+    for (int k = 0; k < 4 && cands.cands.size() > 1; k++) wait_records(1);
+    clip_aligned();
+  endtask
+
+  // a run that no clipping part has claimed, 100 cycles into it
+  task automatic clip_fresh_run(int first, output int run);
+    do begin
+      wait_run_start();
+      wait_core(100);
+      clip_aligned();
+      run = cands.cands[0].run_index;
+    end while (clip_claimed(first, run));
+  endtask
+
+  // core cycle and pulse of the first pulse of the next run
+  function automatic void clip_next_boundary(output longint cycle, output int pulse);
+    int p;
+    clip_aligned();
+    p = cands.cands[0].pulses_to_boundary(8192);
+    if (p >= 8192) fail("testbench finds no run boundary ahead");
+    cycle = core_cycle + 1 + p / 2;
+    pulse = p % 2;
+  endfunction
+
+  // a fresh run that ends on the given pulse of a cycle
+  task automatic clip_boundary(int first, int pulse, output int run, output longint cycle);
+    int at;
+    for (int tries = 0; tries < 8; tries++) begin
+      clip_fresh_run(first, run);
+      clip_next_boundary(cycle, at);
+      if (at == pulse) return;
+    end
+    fail($sformatf("testbench finds no run boundary on pulse %0d", pulse));
+  endtask
+
+  task automatic clip_past_boundary(longint cycle, int pulse);
+    while (core_cycle <= cycle) @(posedge sys_clk);
+    if (cands.cands[0].run_first_cycle != cycle || cands.cands[0].run_first_pulse % 2 != pulse)
+      fail($sformatf("testbench put a run boundary on pulse %0d of cycle %0d, the model has pulse %0d of cycle %0d",
+                     pulse, cycle, cands.cands[0].run_first_pulse % 2, cands.cands[0].run_first_cycle));
+  endtask
+
+  task automatic clip_configure();
+    configure(6, 41, 24'h500000, 24'h500000);
+    write_reg(REG_WEIGHT_TGT, weights(1, 16));
+    write_reg(REG_WEIGHT_REF, weights(1, 32));
+    write_reg(REG_SHIFT, 32'h0000_0100);
+  endtask
+
+  // Runs of 41 frames of 64 slots at a step of 1.25 take 2,099.2 pulses, so that their boundaries
+  // fall on either pulse of a cycle. The peaks reach about 15,400 in both channels, so that only
+  // the forced points come near the limits.
+  task automatic test_clip();
+    int     first;
+    int     run;
+    longint cycle;
+    int     pulse;
+    bit     drops_before;
+    clip_configure();
+    data_mode = DATA_PEAK;
+    peak_amp = 900.0;
+    peak_noise = 6;
+    peak_tgt = 20.3;
+    peak_ref = 41.6;
+
+    // Run 0 starts within 80 cycles of START, so 300 cycles on every candidate is inside it.
+    first = matched_records.size();
+    acquisition_first = first;
+    command(CMD_START);
+    wait_core(300);
+    force_point(core_cycle + 2, 1, 1'b1, 32768, 1'b0, 0);
+    clip_expect("first run after START, target only, positive", first, 0, 2'b01);
+    wait_records(1);
+    clip_align();
+
+    // one channel, both, and the limits
+    clip_fresh_run(first, run);
+    force_point(core_cycle + 1, 0, 1'b0, 0, 1'b1, -32769);
+    clip_expect("reference only, negative", first, run, 2'b10);
+
+    clip_fresh_run(first, run);
+    force_point(core_cycle + 1, 0, 1'b1, 32767, 1'b1, -32768);
+    force_point(core_cycle + 2, 1, 1'b1, -32768, 1'b1, 32767);
+    clip_expect("points of exactly 32,767 and -32,768", first, run, 2'b00);
+
+    clip_fresh_run(first, run);
+    force_point(core_cycle + 1, 1, 1'b1, -32769, 1'b0, 0);
+    force_point(core_cycle + 3, 0, 1'b0, 0, 1'b1, 32768);
+    clip_expect("both channels, target negative, reference positive", first, run, 2'b11);
+
+    // a boundary between the pulses of a cycle
+    clip_boundary(first, 1, run, cycle);
+    force_point(cycle, 0, 1'b1, 32768, 1'b1, -32769);
+    clip_expect("saturated pulse 0 ending a run at a boundary on pulse 1", first, run, 2'b11);
+    clip_expect("clean pulse 1 starting the next run", first, run + 1, 2'b00);
+    clip_past_boundary(cycle, 1);
+
+    clip_boundary(first, 1, run, cycle);
+    force_point(cycle, 1, 1'b1, -32769, 1'b1, 32768);
+    clip_expect("clean pulse 0 ending a run at a boundary on pulse 1", first, run, 2'b00);
+    clip_expect("saturated pulse 1 starting the next run", first, run + 1, 2'b11);
+    clip_past_boundary(cycle, 1);
+
+    // a boundary on pulse 0, after a run whose last pulse is pulse 1 of the cycle before
+    clip_boundary(first, 0, run, cycle);
+    force_point(cycle - 1, 1, 1'b1, 32768, 1'b0, 0);
+    force_point(cycle, 0, 1'b0, 0, 1'b1, -32769);
+    clip_expect("target saturated on the last pulse of a run", first, run, 2'b01);
+    clip_expect("reference saturated on pulse 0 starting the next run", first, run + 1, 2'b10);
+    clip_past_boundary(cycle, 0);
+
+    // The last run before STOP has its last pulse saturated in the reference. The target is
+    // saturated on the pulses after it, which no run takes.
+    clip_fresh_run(first, run);
+    command(CMD_STOP);
+    clip_next_boundary(cycle, pulse);
+    if (pulse == 0) force_point(cycle - 1, 1, 1'b0, 0, 1'b1, 32768);
+    else force_point(cycle, 0, 1'b0, 0, 1'b1, 32768);
+    for (int q = pulse; q < 2; q++) force_point(cycle, q, 1'b1, 32768, 1'b0, 0);
+    force_point(cycle + 1, 0, 1'b1, -32769, 1'b0, 0);
+    clip_expect("last run before STOP, reference on its last pulse", first, run, 2'b10);
+    wait_stopped();
+    drain_records();
+    clip_count("acquisition ended by STOP", first, run + 1);
+    clip_verify();
+
+    // START after those pulses
+    first = matched_records.size();
+    acquisition_first = first;
+    command(CMD_START);
+    clip_expect("first run after START, clean", first, 0, 2'b00);
+    wait_records(1);
+    clip_align();
+
+    // The host stops reading. Two records fill the result FIFO, and the saturated records after
+    // them are dropped with their flags, so the record after the gap is clear.
+    drops_before = drops_allowed;
+    drops_allowed = 1'b1;
+    clip_fresh_run(first, run);
+    wait_core(300);
+    out_ready_percent = 0;
+    clip_expect("record held in the full FIFO", first, run, 2'b00, 1'b0);
+    clip_fresh_run(first, run);
+    clip_expect("record held in the full FIFO", first, run, 2'b00, 1'b0);
+    for (int k = 0; k < 2; k++) begin
+      clip_fresh_run(first, run);
+      force_point(core_cycle + 1, 0, 1'b1, 32768, 1'b1, -32769);
+      clip_expect("saturated run while the FIFO is full", first, run, 2'b11, 1'b0);
+    end
+    clip_fresh_run(first, run);
+    wait_core(400);
+    out_ready_percent = 100;
+    clip_expect("clean run after dropped saturated records", first, run, 2'b00);
+    wait_run_record(run);
+    drops_allowed = drops_before;
+    if (record_of(run - 1) >= 0 && record_of(run - 2) >= 0) miss("clipping: no saturated record was dropped");
+
+    // A run that SELECT abandons, saturated up to the command, gives no record, and the first
+    // run on the new clock starts clear.
+    clip_fresh_run(first, run);
+    wait_clear_of_boundary(300);
+    force_point(core_cycle + 1, 0, 1'b1, 32768, 1'b1, 32768);
+    force_point(core_cycle + 1, 1, 1'b1, -32769, 1'b1, -32769);
+    wait_core(2);
+    clip_count("acquisition up to a switch", first, run);
+    clip_verify();
+    first = matched_records.size();
+    acquisition_first = first;
+    select_mode(1);
+    clip_expect("first run after a switch that abandoned a saturated run", first, 0, 2'b00);
+    wait_records(1);
+    clip_align();
+
+    // the same for a core reset
+    clip_fresh_run(first, run);
+    wait_run_record(run - 1);
+    force_point(core_cycle + 1, 0, 1'b1, 32768, 1'b1, 32768);
+    wait_core(2);
+    clip_count("acquisition up to a core reset", first, run);
+    clip_verify();
+    core_reset(200.0);
+    wait_ready();
+    clip_configure();
+    first = matched_records.size();
+    acquisition_first = first;
+    command(CMD_START);
+    clip_expect("first run after a core reset that abandoned a saturated run", first, 0, 2'b00);
+    wait_records(1);
+    clip_align();
+    wait_clear_of_boundary(200);
+    run = cands.cands[0].run_index;
+    command(CMD_STOP);
+    wait_stopped();
+    drain_records();
+    clip_count("acquisition after the core reset", first, run + 1);
+    clip_verify();
   endtask
 
   // The loop corrects the step at 512 slots and then at 1,024, written with the step, so that
@@ -2385,6 +2743,7 @@
       fail($sformatf("outcome left open by the Interface: %s", cands.cands[0].timing_open));
     note($sformatf("%0d records and %0d dumps checked, %0d core cycles, at most %0d model candidates",
                    records_seen, dumps_seen, core_cycle, cands.peak_count));
+    if (errors > 0) fail($sformatf("%0d checks failed", errors));
     if (!finished) begin
       finished = 1'b1;
       $display("BENCH PASS");
diff -ruN a/tb/los_model_pkg.sv b/tb/los_model_pkg.sv
--- a/tb/los_model_pkg.sv
+++ b/tb/los_model_pkg.sv
@@ -140,18 +140,39 @@
     return int'($signed(bus[12*k +: 12]));
   endfunction
 
-  function automatic int gate_point(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
+  // v before narrowing
+  function automatic longint gate_value(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
     longint w0;
     longint w1;
-    longint v;
     w0 = longint'($signed(weight[11:0]));
     w1 = longint'($signed(weight[23:12]));
-    v = (w0 * s0 + w1 * s1) >>> shift;
-    if (v > 32767) v = 32767;
-    if (v < -32768) v = -32768;
+    return (w0 * s0 + w1 * s1) >>> shift;
+  endfunction
+
+  function automatic int narrow16(longint v);
+    if (v > 32767) return 32767;
+    if (v < -32768) return -32768;
     return int'(v);
   endfunction
 
+  function automatic int gate_point(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
+    return narrow16(gate_value(s0, s1, weight, shift));
+  endfunction
+
+  // the point and whether it was saturated; the limits themselves are not
+  function automatic int gate_point_clipped(int s0, int s1, logic [23:0] weight, logic [3:0] shift, output bit clipped);
+    longint v;
+    v = gate_value(s0, s1, weight, shift);
+    clipped = narrow16(v) != v;
+    return narrow16(v);
+  endfunction
+
+  function automatic bit gate_clipped(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
+    bit clipped;
+    void'(gate_point_clipped(s0, s1, weight, shift, clipped));
+    return clipped;
+  endfunction
+
   function automatic int sat32(longint v);
     if (v > 64'sd2147483647) return 32'sh7FFFFFFF;
     if (v < -64'sd2147483648) return 32'sh80000000;
@@ -339,6 +360,8 @@
     longint      run_serial;
     logic [23:0] step;
     int          points;
+    bit          clip_tgt;
+    bit          clip_ref;
     longint      run_first_pulse;
     longint      run_first_cycle;
     int          centre[2];
@@ -395,6 +418,8 @@
       run_serial = 0;
       step = pend.step_fast;
       points = 0;
+      clip_tgt = 0;
+      clip_ref = 0;
       has_centre = 0;
       prev_track_valid = 0;
       cur = null;
@@ -520,6 +545,8 @@
       step = first ? base_step : loop_step;
       frame = 0;
       points = 0;
+      clip_tgt = 0;
+      clip_ref = 0;
       run_first_pulse = pulse_index;
       run_first_cycle = cycle_now;
       has_centre = prev_track_valid;
@@ -604,7 +631,8 @@
       bit           filled[2];
       bit           loose[2];
       int           base[2];
-      detail = $sformatf("run %0d L=%0d N=%0d has_centre=%0d", run_index, cur.length, act.frames_m1 + 1, has_centre);
+      detail = $sformatf("run %0d L=%0d N=%0d has_centre=%0d clipped=%0d%0d", run_index, cur.length, act.frames_m1 + 1,
+                         has_centre, clip_tgt, clip_ref);
       for (int ch = 0; ch < 2; ch++) channel_result(ch, pos[ch], lost[ch], filled[ch], loose[ch], base[ch]);
       details.push_back(detail);
       if (model_trace) $display("[model %0d] %s points=%0d", cycle_now, detail, points);
@@ -613,7 +641,7 @@
       rec[2] = {5'b0, pos[1]};
       rec[3] = 32'($signed({1'b0, pos[0]}) - $signed({1'b0, pos[1]}));
       rec[4] = {act.frames_m1, step};
-      rec[5] = {12'b0, 20'(points)};
+      rec[5] = {2'b0, clip_ref, clip_tgt, 8'b0, 20'(points)};
       meta.serial = run_serial;
       meta.first_pulse = run_first_pulse;
       meta.first_cycle = run_first_cycle;
@@ -757,6 +785,8 @@
         int     slot;
         int     p_tgt;
         int     p_ref;
+        bit     clipped_tgt;
+        bit     clipped_ref;
         fl = phase >>> 22;
         if (first_pulse) begin
           first_pulse = 0;
@@ -780,8 +810,12 @@
         end
         prev_floor = fl;
         slot = wrap_mod(fl, cur.length);
-        p_tgt = gate_point(sample_of(tgt_bus, 2*q), sample_of(tgt_bus, 2*q+1), act.weight_tgt, act.shift_tgt);
-        p_ref = gate_point(sample_of(ref_bus, 2*q), sample_of(ref_bus, 2*q+1), act.weight_ref, act.shift_ref);
+        p_tgt = gate_point_clipped(sample_of(tgt_bus, 2*q), sample_of(tgt_bus, 2*q+1), act.weight_tgt, act.shift_tgt,
+                                   clipped_tgt);
+        p_ref = gate_point_clipped(sample_of(ref_bus, 2*q), sample_of(ref_bus, 2*q+1), act.weight_ref, act.shift_ref,
+                                   clipped_ref);
+        clip_tgt |= clipped_tgt;
+        clip_ref |= clipped_ref;
         points++;
         pulse_index++;
         phase += step;
@@ -808,8 +842,9 @@
       dumps.push_back(d);
     endfunction
 
-    // cycles until the next run boundary, from the phase alone
-    function int cycles_to_boundary(int limit);
+    // pulses from the next one to the first pulse of the next run (or the one that STOP leaves
+    // untaken), from the phase alone
+    function int pulses_to_boundary(int limit);
       longint p;
       longint prev;
       int f;
@@ -817,12 +852,12 @@
       p = phase;
       prev = prev_floor;
       f = frame;
-      for (int i = 0; i < 2 * limit; i++) begin
+      for (int i = 0; i < limit; i++) begin
         longint fl;
         fl = p >>> 22;
         if (!(first_pulse && i == 0) && (fl >>> act.window_log2) != (prev >>> act.window_log2)) begin
           f++;
-          if (f == int'(act.frames_m1) + 1) return i / 2;
+          if (f == int'(act.frames_m1) + 1) return i;
         end
         prev = fl;
         p += step;
@@ -830,6 +865,12 @@
       return limit;
     endfunction
 
+    function int cycles_to_boundary(int limit);
+      int p;
+      p = pulses_to_boundary(2 * limit);
+      return p < 2 * limit ? p / 2 : limit;
+    endfunction
+
     // first part of a cycle: landed events and the start of run 0; outcomes that start now go to starters
     function void prepare(longint n, ref los_core_model starters[$]);
       int sel;
@@ -876,10 +917,10 @@
     endfunction
 
     function string summary();
-      return $sformatf("mode=%0d run=%0d wait=%0d stop=%0d serial=%0d phase=%0d frame=%0d step=%h loop=%h integ=%0d reload=%0d lost=%0d due=%0d good=%0d/%h base=%h last=%h recs=%0d dumps=%0d inflight=%0d dirty=%0d pend=%h act=%h cur=%h ptv=%0d pts=%0d,%0d",
+      return $sformatf("mode=%0d run=%0d wait=%0d stop=%0d serial=%0d phase=%0d frame=%0d step=%h loop=%h integ=%0d reload=%0d lost=%0d due=%0d good=%0d/%h base=%h last=%h recs=%0d dumps=%0d inflight=%0d dirty=%0d pend=%h act=%h cur=%h ptv=%0d pts=%0d,%0d clip=%0d%0d",
         mode, running, waiting, stopping, run_serial, phase, frame, step, loop_step, integ, reload_serial, lost_count, recovery_due, good_found, good_step, base_step,
         last == null ? 0 : last.content_hash, records.size(), dumps.size(), inflight.size(), step_dirty, pend, act, cur_hash,
-        prev_track_valid, prev_track_slot[0], prev_track_slot[1]);
+        prev_track_valid, prev_track_slot[0], prev_track_slot[1], clip_tgt, clip_ref);
     endfunction
 
     function longint key();
@@ -907,7 +948,7 @@
         h = mix(h, prev_floor);
         h = mix(h, pulse_index);
         h = mix(h, {frame, run_index});
-        h = mix(h, {step, points});
+        h = mix(h, {clip_tgt, clip_ref, step, points});
         h = mix(h, cur_hash);
         h = mix(mix(h, {has_centre, track_valid[0], track_valid[1], prev_track_valid}), {centre[0], centre[1]});
         h = mix(mix(h, {track_slot[0], track_slot[1]}), {track_value[0], track_value[1]});
@@ -1049,7 +1090,7 @@
 
     // a record from the port against one candidate
     function match_t match_record_one(los_core_model c, record_t got, bit lenient_drop, bit drops_allowed,
-                                      output string why, output record_meta_t meta);
+                                      bit ignore_clip, output string why, output record_meta_t meta);
       int skipped;
       int found;
       bit short_only;
@@ -1064,11 +1105,11 @@
       end
       skipped = found;
       // a record is dropped only when the run after it is shorter than 1,024 cycles
-      for (int k = 0; k < found; k++) if (c.records[k + 1][5] >= 2048) short_only = 0;
+      for (int k = 0; k < found; k++) if (c.records[k + 1][5][19:0] >= 2048) short_only = 0;
       if (!drops_allowed && !short_only) begin
         why = $sformatf("records dropped: field %0d, skipped %0d", got[0][23:16], skipped);
         for (int k = 0; k < found; k++)
-          why = {why, $sformatf("; run %0d of %0d pulses starting at pulse %0d", c.records[k][0][15:0], c.records[k][5],
+          why = {why, $sformatf("; run %0d of %0d pulses starting at pulse %0d", c.records[k][0][15:0], c.records[k][5][19:0],
                                 c.metas[k].first_pulse)};
         return MATCH_NO;
       end
@@ -1077,7 +1118,7 @@
         return MATCH_NO;
       end
       meta = c.metas[found];
-      if (!record_equal(c.records[found], got, meta, why)) begin
+      if (!record_equal(c.records[found], got, meta, ignore_clip, why)) begin
         why = {why, "\n  expected ", $sformatf("%h %h %h %h %h %h", c.records[found][0], c.records[found][1],
                c.records[found][2], c.records[found][3], c.records[found][4], c.records[found][5]), "\n  model", c.details[found]};
         return MATCH_NO;
@@ -1085,9 +1126,11 @@
       return MATCH_YES;
     endfunction
 
-    function bit record_equal(record_t exp, record_t got, record_meta_t meta, output string why);
+    function bit record_equal(record_t exp, record_t got, record_meta_t meta, bit ignore_clip, output string why);
       logic [31:0] mask0;
+      logic [31:0] mask5;
       why = "";
+      mask5 = ignore_clip ? 32'hCFFFFFFF : 32'hFFFFFFFF;
       mask0 = 32'hFF00FFFF;
       if (meta.loose_tgt) mask0[24] = 0;
       if (meta.loose_ref) mask0[25] = 0;
@@ -1099,7 +1142,7 @@
           why = {why, $sformatf(" range %h", got[3])};
       end else if (exp[3] != got[3]) why = {why, $sformatf(" range %h/%h", exp[3], got[3])};
       if (exp[4] != got[4]) why = {why, $sformatf(" step %h/%h", exp[4], got[4])};
-      if (exp[5] != got[5]) why = {why, $sformatf(" points %h/%h", exp[5], got[5])};
+      if ((exp[5] & mask5) != (got[5] & mask5)) why = {why, $sformatf(" word5 %h/%h", exp[5], got[5])};
       return why == "";
     endfunction
 
@@ -1115,10 +1158,31 @@
     endfunction
 
     // keep the candidates that explain the record; MATCH_LATER when some cannot tell yet
-    string matched_detail;
+    string   matched_detail;
+    record_t matched_expect;
+    string   clip_why;
 
+    // A record that matches in every field but the clipped flags is taken, and clip_why says so,
+    // so that the run goes on and lists every record whose flags are wrong.
     function match_t match_record(record_t got, bit lenient_drop, bit drops_allowed, output record_meta_t meta,
                                   output string why);
+      match_t r;
+      string  loose_why;
+      clip_why = "";
+      r = match_pass(got, lenient_drop, drops_allowed, 1'b0, 1'b0, meta, why);
+      if (r != MATCH_NO) return r;
+      if (match_pass(got, lenient_drop, drops_allowed, 1'b1, 1'b0, meta, loose_why) != MATCH_YES) begin
+        void'(match_pass(got, lenient_drop, drops_allowed, 1'b0, 1'b1, meta, why));
+        return MATCH_NO;
+      end
+      clip_why = $sformatf("word 5 is %h, the model expects %h (reference clipped %0d, target clipped %0d)", got[5],
+                           matched_expect[5], matched_expect[5][29], matched_expect[5][28]);
+      return MATCH_YES;
+    endfunction
+
+    // explain: the centres that would give the record's positions, which takes a fit per slot
+    function match_t match_pass(record_t got, bit lenient_drop, bit drops_allowed, bit ignore_clip, bit explain,
+                                output record_meta_t meta, output string why);
       match_t r[];
       string  reason[];
       record_meta_t m[];
@@ -1127,7 +1191,7 @@
       reason = new[cands.size()];
       m = new[cands.size()];
       foreach (cands[i]) begin
-        r[i] = match_record_one(cands[i], got, lenient_drop, drops_allowed, reason[i], m[i]);
+        r[i] = match_record_one(cands[i], got, lenient_drop, drops_allowed, ignore_clip, reason[i], m[i]);
         if (r[i] == MATCH_LATER) return MATCH_LATER;
       end
       foreach (cands[i]) if (r[i] == MATCH_YES) begin
@@ -1135,6 +1199,7 @@
         found = -1;
         foreach (cands[i].records[k]) if (found < 0 && cands[i].records[k][0][15:0] == got[0][15:0]) found = k;
         if (kept.size() == 0) begin
+          matched_expect = cands[i].records[found];
           matched_detail = cands[i].details[found];
           for (int k = 0; k < found; k++) matched_detail = {"dropped: ", cands[i].details[k], "\n", matched_detail};
         end
@@ -1147,8 +1212,10 @@
         kept.push_back(cands[i]);
       end
       if (kept.size() == 0) begin
-        why = {reason[0], "\n  centres giving the target position:", cands[0].centres_for(0, got[1][26:0]),
-               "\n  centres giving the reference position:", cands[0].centres_for(1, got[2][26:0])};
+        why = reason[0];
+        if (explain)
+          why = {why, "\n  centres giving the target position:", cands[0].centres_for(0, got[1][26:0]),
+                 "\n  centres giving the reference position:", cands[0].centres_for(1, got[2][26:0])};
         return MATCH_NO;
       end
       cands = kept;
