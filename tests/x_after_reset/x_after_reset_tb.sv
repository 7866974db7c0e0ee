`timescale 1ns / 1ps

// Both resets and a short acquisition, after which no control output may be X or Z
module x_after_reset_tb;

  localparam real RESET_LENGTH = 400.0;
  localparam int SETTLE_CYCLES = 24;
  localparam int RUN_CYCLES = 3000;

  `include "los_engine_ports.svh"
  `include "port_stimulus.svh"

  // host that mostly takes result words
  always @(negedge sys_clk) begin
    pkt_out_ready <= ($urandom % 8) != 0;
  end

  // unknown control outputs, sampled mid-cycle once reset is over
  // On a netlist with the chains stitched, each scan_out bit is the last register of its chain in
  // every mode, and some chains end on registers without a reset. Runs on such a netlist leave
  // scan_out to the scan shift test.
  bit scan_out_checked = 1'b1;
  initial begin
    if ($test$plusargs("scan_out_unchecked")) scan_out_checked = 1'b0;
  end

  logic checking = 1'b0;
  int unknown_count = 0;
  int words_out = 0;

  always @(negedge sys_clk) begin
    if (checking) begin
      if ($isunknown({pkt_in_ready, pkt_out_valid, pkt_out_last, scan_out_checked ? scan_out : 8'h00})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("unknown control output at %t: pkt_in_ready=%b pkt_out_valid=%b pkt_out_last=%b scan_out=%b",
                 $time, pkt_in_ready, pkt_out_valid, pkt_out_last, scan_out);
        end
      end else if (pkt_out_valid && $isunknown(pkt_out_data)) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $error("unknown pkt_out_data %h while valid at %t", pkt_out_data, $time);
        end
      end
    end
  end

  always @(posedge sys_clk) begin
    if (checking && pkt_out_valid === 1'b1 && pkt_out_ready) begin
      words_out++;
    end
  end

  // pkt_out_valid delay after the sys_clk edge, measured on its first change
  realtime edge_time = 0.0;
  realtime output_delay = -1.0;

  always @(posedge sys_clk) edge_time = $realtime;

  always @(pkt_out_valid) begin
    if (checking && output_delay < 0.0) begin
      output_delay = $realtime - edge_time;
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // The design's own assertions see X until its flops are reset, so they are off until then.
    $assertoff(0, dut);

    // both resets, longer than their minimum
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(SYS_PERIOD * 1.5);
    sys_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge sys_clk);
    $asserton(0, dut);
    checking = 1'b1;

    // a read, then runs of 1,024 core cycles
    read_register(8'h00);
    write_register(8'h03, 32'd10);
    write_register(8'h04, 32'd1);
    write_register(8'h02, 32'd1);
    repeat (RUN_CYCLES / 2) @(posedge sys_clk);
    read_register(8'h01);
    repeat (RUN_CYCLES / 2) @(posedge sys_clk);

    // stop and let the last record out
    write_register(8'h02, 32'd2);
    repeat (200) @(posedge sys_clk);

    $display("x after reset: pkt_out_valid first changed %0.3f ns after the sys_clk edge", output_delay);
    if (unknown_count == 0) begin
      $display("X AFTER RESET PASS: %0d result words, no unknown control output", words_out);
    end else begin
      $error("X AFTER RESET FAIL: %0d samples with an unknown output", unknown_count);
    end
    $finish;
  end

endmodule
