diff --git a/doc/interface.rst b/doc/interface.rst
index bd0886a..7cef863 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -115,7 +115,7 @@ Ports
      - out
      - 8
      - scan_clk
-     - chain outputs, low until the chains are stitched
+     - chain outputs, low while ``scan_mode`` is low
 
 Samples 0 and 1 of a bus form pulse 0, samples 2 and 3 form pulse 1. The core clock (core_clk) is
 fr_fast_clk in the fast mode and fr_slow_clk in the slow mode. Converter data is sampled on every
@@ -453,14 +453,15 @@ Registers
    * - 0x00
      - ID
      - RO
-     - 0x4C4F5301
-     - constant
+     - 0x4C4F5302
+     - 31:8 0x4C4F53, 7:0 revision
    * - 0x01
      - STATUS
      - RO
      - 0
      - 0 running, 1 mode in effect (0 fast, 1 slow), 2 switch in progress, 3 dump in progress,
-       4 core ready, 15:8 bad packets (saturating), 24 refused (sticky, cleared by this read)
+       4 core ready, 15:8 bad packets since the last read of STATUS (saturating at 255, cleared by
+       this read), 24 refused (sticky, cleared by this read)
    * - 0x02
      - COMMAND
      - WO
@@ -516,6 +517,14 @@ Unlisted bits read as zero and are ignored on write. A write to an unlisted addr
 STATUS is refused. A read of an unlisted address answers 0. A refused write or command changes
 nothing and sets STATUS bit 24.
 
+The revision in ID is 0x02 for this metal revision (release 2.2). Releases 1.0 to 2.1 read
+0x4C4F5301, so software can tell them apart by the low byte.
+
+A read of STATUS returns the bad packet count and the refused flag as they stand and clears both,
+so each read reports what happened since the one before. For example, three bad packets and a
+refused write give 0x01000310 on the next read (with the core ready and stopped), and 0x00000010
+on the read after it.
+
 Commands
 ~~~~~~~~
 
@@ -586,9 +595,9 @@ Both resets assert asynchronously and are released through synchronizers.
      - parser unchanged, but ``pkt_in_ready`` stays low until the core is ready again
      - reset; a partly received packet is discarded; after the reset the formatter skips FIFO words
        up to the next record start, so the host never sees a partial packet start
-   * - STATUS counters
-     - bad packet count and refused flag reset
-     - unchanged
+   * - STATUS bad packet count and refused flag
+     - cleared, so the first read after the reset returns 0 in both fields
+     - unchanged, so the first read after the reset returns what was counted before it
 
 The minimum pulse on either reset pin is 200 ns, which covers three cycles of the slowest functional
 clock that each synchronizer runs on (fr_slow_clk, 20 ns) with margin for both synchronizers of the
@@ -606,6 +615,10 @@ input delay is 6.0 ns (fast) or 9.0 ns (slow) at most and 1.0 ns at least, from
 clock. The packet port has 6.4 ns input and output delay on sys_clk. Scan ports have 12.0 ns on
 scan_clk in shift mode.
 
+Each chain's last flop reaches its ``scan_out`` pin through a gate enabled by ``scan_mode``, so
+``scan_out`` is low whenever ``scan_mode`` is low. Shifting in scan mode is unchanged apart from the
+gate's delay.
+
 Requests that meet
 ------------------
 
@@ -648,6 +661,11 @@ Requests that meet
      - the record is dropped whole and counted
    * - a read while a record is being sent
      - the read response follows that packet
+   * - a bad packet in the cycle of a STATUS read that clears the count
+     - the bad packet is counted after the clear, so the read returns the count without it and the
+       next read shows 1. At the ports the two never fall in one cycle: the packet port takes one
+       word per cycle and parses one packet at a time, so a bad packet that ends just before or
+       just after the read word is counted before or after the clear, in that order
    * - a record ready while a dump packet is being written into the FIFO
      - the record waits until the dump packet ends; a second record in that time is dropped and
        counted
diff --git a/doc/specification.rst b/doc/specification.rst
index 58f408f..c535b3f 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -852,7 +852,10 @@ Every functional flop becomes a scan flop, except the leg enable synchronizers o
 There are eight chains, balanced within 10%, shifted at 25 MHz on scan_clk. The sys-domain flops
 form the head of their own chain, and core flops fill the rest of it behind a lockup latch. No
 chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL, with
-``scan_out`` tied low until the chains are stitched after the floorplan.
+``scan_out`` tied low, and the chains are stitched after the floorplan. From release 2.2 the last
+flop of each chain drives its ``scan_out`` pin through a gate enabled by ``scan_mode``, so the pins
+stay low in functional use. The gate exists only in the layout, since the RTL has no chains.
+Shifting in scan mode is unchanged apart from the gate's delay.
 
 Estimates
 ---------
@@ -887,3 +890,8 @@ For release 2.0, the 90 MHz grade, the RTL is frozen at commit 1a089a3, which ap
 and 23). The routed layout of run 23 has 40,982 cells at placement and 42,560 final (without
 taps, fill and decap), 509,291 um2 of standard cells, on the same die. From this freeze on, the
 same rule holds: an RTL change needs a reason from a report, a review or a failing test.
+
+Release 2.2 is a metal-only revision of release 2.1's layout, and its RTL change is applied as a
+patch to a copy of the frozen sources. ID reads 0x4C4F5302, whose low byte gives the revision, and
+a read of STATUS now clears the bad packet count as it clears the refused flag (Interface,
+Registers). Before, the count was cleared only by a core reset.
diff --git a/rtl/config_pkg.sv b/rtl/config_pkg.sv
index a958718..69dc712 100644
--- a/rtl/config_pkg.sv
+++ b/rtl/config_pkg.sv
@@ -16,7 +16,7 @@ package config_pkg;
   localparam logic [7:0] ADDR_SETPOINT   = 8'h0B;
 
   // reset values
-  localparam logic [31:0] ID_VALUE         = 32'h4C4F_5301;
+  localparam logic [31:0] ID_VALUE         = 32'h4C4F_5302;
   localparam logic [3:0]  WINDOW_RESET     = 4'd11;
   localparam logic [7:0]  FRAMES_RESET     = 8'd15;
   localparam logic [23:0] STEP_RESET       = 24'h40_0000;
diff --git a/rtl/config_regs.sv b/rtl/config_regs.sv
index 65460bd..e77b704 100644
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -271,7 +271,9 @@ module config_regs
       bad_count_q <= '0;
       refused_q   <= 1'b0;
     end else begin
-      if (bad_packet && bad_count_q != 8'hFF) begin
+      if (reg_rd_en && reg_addr == ADDR_STATUS) begin
+        bad_count_q <= {7'd0, bad_packet};
+      end else if (bad_packet && bad_count_q != 8'hFF) begin
         bad_count_q <= bad_count_q + 8'd1;
       end
 
diff --git a/tb/los_engine_tb.sv b/tb/los_engine_tb.sv
index 085894a..2b1bd04 100644
--- a/tb/los_engine_tb.sv
+++ b/tb/los_engine_tb.sv
@@ -372,6 +372,7 @@ module los_engine_tb;
     logic [31:0]  check_value;
     bit           either;
     logic [31:0]  other_value;
+    string        what;
   } tx_packet_t;
 
   typedef struct {
@@ -386,6 +387,7 @@ module los_engine_tb;
     logic [31:0] mask;
     bit          either;
     logic [31:0] other_value;
+    string       what;
   } read_expect_t;
 
   tx_word_t     tx_words[$];
@@ -417,10 +419,11 @@ module los_engine_tb;
   bit           core_ready_check = 1'b0;
   int           aborts_seen = 0;
   bit           rx_quiet = 1'b0;
-
-  function automatic logic [31:0] status_value(bit ready);
-    return {7'b0, regs.refused, 8'b0, 8'(regs.bad_packets), 3'b0, ready, 4'b0};
-  endfunction
+  longint       sys_edges = 0;
+  longint       read_edge = 0;
+  longint       bad_edge = 0;
+  longint       read_after_bad = 0;
+  longint       bad_after_read = 0;
 
   // a packet whose last word was accepted
   function automatic void packet_accepted(tx_packet_t p);
@@ -459,17 +462,23 @@ module los_engine_tb;
         e.mask = '1;
         e.either = p.either;
         e.other_value = p.other_value;
+        e.what = p.what;
+        read_after_bad = sys_edges - bad_edge;
+        read_edge = sys_edges;
         if (p.addr == REG_STATUS) begin
-          e.value = status_value(1'b1) | (p.check_value & p.check_mask);
+          e.value = regs.read_status() | 32'h10 | (p.check_value & p.check_mask);
           e.mask = 32'h0100FF10 | p.check_mask;
-          regs.refused = 1'b0;
         end else begin
           e.value = regs.read(p.addr);
           if (p.check_mask != 0) e.mask = p.check_mask;
         end
         reads.push_back(e);
       end
-      PK_BAD: regs.bad_packet();
+      PK_BAD: begin
+        regs.bad_packet();
+        bad_after_read = sys_edges - read_edge;
+        bad_edge = sys_edges;
+      end
       default: ;
     endcase
   endfunction
@@ -508,8 +517,14 @@ module los_engine_tb;
         reads_done++;
         if (words[0][27:0] != 28'(e.addr))
           fail($sformatf("read response for address %h, expected %h", words[0][27:0], e.addr));
-        else if ((words[1] & e.mask) != (e.value & e.mask) && !(e.either && words[1] == e.other_value))
-          fail($sformatf("read of %h gave %h, expected %h (mask %h)", e.addr, words[1], e.value, e.mask));
+        else if ((words[1] & e.mask) != (e.value & e.mask) && !(e.either && words[1] == e.other_value)) begin
+          string text;
+          text = $sformatf("read of %h gave %h, expected %h (mask %h)", e.addr, words[1], e.value, e.mask);
+          if (e.what != "") text = {e.what, ": ", text};
+          // a wrong count or refused flag in STATUS is listed and the run goes on
+          if (e.addr == REG_STATUS && ((words[1] ^ e.value) & e.mask & ~32'h0100FF00) == 0) miss(text);
+          else fail(text);
+        end
       end
       PKT_DUMP: dump_received(words);
       default: fail($sformatf("unknown packet header %h", words[0]));
@@ -557,6 +572,7 @@ module los_engine_tb;
   function automatic void sys_sample();
     realtime now;
     now = $realtime;
+    sys_edges++;
     if ((!core_rst_n && now - core_assert > 2.0) || (!sys_rst_n && now - sys_assert > 2.0)) begin
       if (pkt_in_ready === 1'b1) fail("pkt_in_ready high during a reset");
     end
@@ -666,6 +682,7 @@ module los_engine_tb;
     p.check_value = '0;
     p.either = 1'b0;
     p.other_value = '0;
+    p.what = "";
     return p;
   endfunction
 
@@ -692,12 +709,13 @@ module los_engine_tb;
     write_reg(REG_COMMAND, value, refused);
   endtask
 
-  task automatic read_reg(int addr, logic [31:0] check_mask = '0, logic [31:0] check_value = '0);
+  task automatic read_reg(int addr, logic [31:0] check_mask = '0, logic [31:0] check_value = '0, string what = "");
     tx_packet_t p;
     tx_word_t   w[$];
     p = packet(PK_READ, addr, 0);
     p.check_mask = check_mask;
     p.check_value = check_value;
+    p.what = what;
     w.push_back(word({PKT_READ, 20'h0, 8'(addr)}, 1'b1));
     push_packet(p, w);
     wait_sent();
@@ -716,13 +734,13 @@ module los_engine_tb;
     reads[$].value = first;
   endtask
 
-  task automatic bad_packet(logic [31:0] words[$], int gap = 0);
+  task automatic bad_packet(logic [31:0] words[$], int gap = 0, bit wait_done = 1'b1);
     tx_packet_t p;
     tx_word_t   w[$];
     p = packet(PK_BAD, 0, 0);
     foreach (words[i]) w.push_back(word(words[i], i == words.size() - 1, gap));
     push_packet(p, w);
-    wait_sent();
+    if (wait_done) wait_sent();
   endtask
 
   task automatic wait_reads();
@@ -993,6 +1011,7 @@ module los_engine_tb;
     fit_result_t     r;
     los_core_model   m;
     logic [47:0]     bus;
+    los_registers    status_regs;
 
     // point arithmetic
     expect_int("positive saturation", gate_point(2047, 2047, {12'h7FF, 12'h7FF}, 0), 32767);
@@ -1098,6 +1117,17 @@ module los_engine_tb;
     expect_int("step from both terms", loop_step_of(24'h400000, 24576, 192 + 12 * 256, 4'd11), 24'h3FFFE8);
     expect_int("integrator rounds down", loop_step_of(24'h400000, 0, -1, 4'd11), 24'h400001);
     expect_int("step limit", loop_step_of(24'h300010, 64'sd1 << 26, 0, 4'd0), 24'h300000);
+
+    // STATUS read, with a bad packet in the cycle of the clearing read
+    status_regs = new;
+    status_regs.bad_packet();
+    status_regs.bad_packet();
+    status_regs.refused = 1;
+    expect_int("count read", status_regs.read_status(1'b1), 32'h01000200);
+    expect_int("bad packet in the clearing cycle", status_regs.read_status(), 32'h00000100);
+    expect_int("count after two reads", status_regs.read_status(), 0);
+    for (int i = 0; i < 300; i++) status_regs.bad_packet();
+    expect_int("saturated count", status_regs.read_status(), 32'h0000FF00);
   endfunction
 
   // tests
@@ -2493,6 +2523,37 @@ module los_engine_tb;
     wait_reads();
     slow_hold = 1'b0;
     stop_and_dump();
+    reset_with_count(1'b1);
+  endtask
+
+  // Bad packets and a refused write before one reset, with a STATUS read waiting through it. The
+  // read must be taken in the first cycle that pkt_in_ready allows.
+  task automatic reset_with_count(bit core);
+    int guard;
+    in_gap_percent = 0;
+    for (int i = 0; i < 3; i++) bad_packet('{32'h3000_0000});
+    write_reg(REG_ID, 0, 1'b1);
+    wait_sys(4);
+    fork
+      if (core) core_reset(200.0);
+      else sys_reset(200.0);
+      begin
+        #(20.0);
+        read_reg_nowait(REG_STATUS, core ? "first read after core_rst_n" : "first read after sys_rst_n");
+      end
+    join
+
+    // pkt_in_ready is stable at the falling edge
+    guard = 0;
+    do begin
+      @(negedge sys_clk);
+      guard++;
+    end while (pkt_in_ready !== 1'b1 && guard < 1000);
+    @(posedge sys_clk);
+    if (tx_done != tx_pushed) fail("read after the reset not taken in the first cycle that pkt_in_ready allowed");
+    wait_reads();
+    read_reg(REG_STATUS, 32'h0100FF00, 32'h0, core ? "second read after core_rst_n" : "second read after sys_rst_n");
+    wait_reads();
   endtask
 
   task automatic test_reset_sys();
@@ -2543,12 +2604,14 @@ module los_engine_tb;
     wait_dumps(1);
     read_reg(REG_STATUS, 32'h1F, 32'h10);
     wait_reads();
+    reset_with_count(1'b0);
   endtask
 
-  task automatic read_reg_nowait(int addr);
+  task automatic read_reg_nowait(int addr, string what = "");
     tx_packet_t p;
     tx_word_t   w[$];
     p = packet(PK_READ, addr, 0);
+    p.what = what;
     w.push_back(word({PKT_READ, 20'h0, 8'(addr)}, 1'b1));
     push_packet(p, w);
   endtask
@@ -2674,12 +2737,26 @@ module los_engine_tb;
     wait_reads();
     wait_records(2);
 
-    // bad packet count saturates
+    // bad packet count saturates, and a read returns 255 and clears it
     in_gap_percent = 0;
     for (int i = 0; i < 256; i++) bad_packet('{32'h4000_0000});
-    read_reg(REG_STATUS);
-    wait_reads();
     if (regs.bad_packets != 255) fail("testbench bad packet count");
+    read_reg(REG_STATUS, 32'h0000FF00, 32'h0000FF00, "read of the saturated count");
+    read_reg(REG_STATUS, 32'h0000FF00, 32'h0, "read after the saturated count");
+    wait_reads();
+
+    // Bad packets on both sides of a clearing read, each taken in the first cycle that
+    // pkt_in_ready allows. The read is a single word and the port takes one word per edge, so a
+    // bad packet's last word can never be taken with it; these are the nearest cases.
+    bad_packet('{32'h4000_0000});
+    bad_packet('{32'h3000_0001}, 0, 1'b0);
+    read_reg_nowait(REG_STATUS, "bad packet just before the clearing read");
+    bad_packet('{32'h3000_0002}, 0, 1'b0);
+    wait_sent();
+    note($sformatf("clearing read %0d sys cycles after a bad packet, next bad packet %0d cycles after the read",
+                   read_after_bad, bad_after_read));
+    read_reg(REG_STATUS, 32'h0000FF00, 32'h00000100, "bad packet just after the clearing read");
+    wait_reads();
 
     // dumps into a full result FIFO: the host stops reading, then takes a word now and then
     command(CMD_STOP);
@@ -2735,6 +2812,14 @@ module los_engine_tb;
       wait_reads();
     end
 
+    // one read returns the refused flag and the bad packet count, and clears both
+    bad_packet('{32'h3000_0000});
+    bad_packet('{32'h1000_0004});
+    write_reg(REG_ID, 0, 1'b1);
+    read_reg(REG_STATUS, 32'h0100FF00, 32'h01000200, "refused flag and count together");
+    read_reg(REG_STATUS, 32'h0100FF00, 32'h0, "read after the refused flag and count");
+    wait_reads();
+
     // START right after the writes takes all of them
     data_mode = DATA_RANDOM;
     write_reg(REG_WINDOW, 7);
diff --git a/tb/los_model_pkg.sv b/tb/los_model_pkg.sv
index 47cfda9..17aac5c 100644
--- a/tb/los_model_pkg.sv
+++ b/tb/los_model_pkg.sv
@@ -18,7 +18,7 @@ package los_model_pkg;
   localparam int REG_SETPOINT   = 'h0B;
   localparam int REG_COUNT      = 12;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C4F5301;
+  localparam logic [31:0] ID_VALUE = 32'h4C4F5302;
 
   // commands
   localparam int CMD_START       = 1;
@@ -1355,6 +1355,17 @@ package los_model_pkg;
     function void bad_packet();
       if (bad_packets < 255) bad_packets++;
     endfunction
+
+    // The count and refused fields of a STATUS read, which clears both. A bad packet in the cycle
+    // of that read is counted after the clear.
+    function logic [31:0] read_status(bit bad_same_cycle = 0);
+      logic [31:0] v;
+      v = {7'b0, refused, 8'b0, 8'(bad_packets), 8'b0};
+      refused = 0;
+      bad_packets = 0;
+      if (bad_same_cycle) bad_packet();
+      return v;
+    endfunction
   endclass
 
 endpackage
