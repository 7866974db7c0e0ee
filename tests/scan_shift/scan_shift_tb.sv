`timescale 1ns / 1ps

// Shift a random pattern through every scan chain of a stitched netlist
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 16;

  // Tester timing from each rising edge of scan_clk at the pin. Without plusargs scan_in changes
  // and scan_out is read a quarter period before the next edge.
  real scan_period = 40.0;
  real input_time;
  real sample_time;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] pkt_in_data = '0;
  logic [31:0] pkt_out_data;
  logic pkt_in_ready;
  logic pkt_out_last;
  logic pkt_out_valid;

  // Functional clocks are held and both resets released before the first scan_clk edge, because in
  // scan mode the resets act directly. The release waits half a period, so that with routed delays
  // it does not meet the held clocks' first values reaching the clock mux's leg enables.
  logic core_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;

  los_engine dut (
    .fr_fast_clk   (1'b0),
    .fr_slow_clk   (1'b0),
    .core_rst_n    (core_rst_n),
    .adc_tgt_data  (48'd0),
    .adc_ref_data  (48'd0),
    .sys_clk       (1'b0),
    .sys_rst_n     (sys_rst_n),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (1'b0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b0),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int longest;
  int total_cycles;
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int failed_chains;

  // scan_out delay after the scan_clk edge, measured on the first change
  realtime edge_time = 0.0;
  realtime output_delay = -1.0;

  always @(posedge scan_clk) edge_time = $realtime;

  always @(scan_out) begin
    if (output_delay < 0.0 && edge_time > 0.0 && !$isunknown(scan_out)) begin
      output_delay = $realtime - edge_time;
    end
  end

  task automatic check_output(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int out_index;
      out_index = cycle - CHAIN_LENGTH[chain];
      if (out_index >= 0 && out_index < CHAIN_LENGTH[chain] + EXTRA_BITS) begin
        if (scan_out[chain] !== pattern[chain][out_index]) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = out_index;
          end
        end
      end
    end
  endtask

  task automatic drive_input(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = cycle < CHAIN_LENGTH[chain] + EXTRA_BITS ? pattern[chain][cycle] : 1'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("scan_period_ns=%f", scan_period)) ;
    if (!$value$plusargs("input_time_ns=%f", input_time)) input_time = 0.75 * scan_period;
    if (!$value$plusargs("sample_time_ns=%f", sample_time)) sample_time = 0.75 * scan_period;
    if (input_time <= 0.0 || input_time >= scan_period || sample_time <= 0.0 || sample_time >= scan_period) begin
      $fatal(1, "SCAN SHIFT FAIL: input at %0.3f ns and sample at %0.3f ns must lie inside the %0.3f ns period",
             input_time, sample_time, scan_period);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
      for (int bit_index = 0; bit_index < CHAIN_LENGTH[chain] + EXTRA_BITS; bit_index++) begin
        pattern[chain].push_back(1'($urandom));
      end
      mismatches[chain] = 0;
      first_bad[chain] = -1;
    end
    total_cycles = 2 * longest + EXTRA_BITS;

    // Cycle k starts with rising edge k, none for k = 0. Bit k goes in before rising edge k+1,
    // so it must be at scan_out after edge k+N.
    #(scan_period / 2.0);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    #(scan_period / 2.0);
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle > 0) begin
        scan_clk = 1'b1;
      end
      fork
        #(scan_period / 2.0) scan_clk = 1'b0;
        #(sample_time) check_output(cycle);
        #(input_time) drive_input(cycle);
        #(scan_period);
      join
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d length %0d: %0d bits out in order", chain, CHAIN_LENGTH[chain],
                 CHAIN_LENGTH[chain] + EXTRA_BITS);
      end else begin
        failed_chains++;
        $error("chain %0d length %0d: %0d bits wrong, first at bit %0d", chain, CHAIN_LENGTH[chain],
               mismatches[chain], first_bad[chain]);
      end
    end
    $display("scan shift: %0.3f ns period, scan_in at %0.3f ns, scan_out read at %0.3f ns and first seen %0.3f ns after the edge",
             scan_period, input_time, sample_time, output_delay);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, total_cycles);
    end else begin
      $error("SCAN SHIFT FAIL: %0d chains wrong", failed_chains);
    end
    $finish;
  end

endmodule
