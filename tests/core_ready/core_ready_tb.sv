`timescale 1ns / 1ps

// pkt_in_ready after a core reset alone, with fr_fast_clk held and then restarted
module core_ready_tb;

  localparam real SLOW_PERIOD = 20.0;
  localparam real SYS_PERIOD = 16.0;
  localparam real SCAN_PERIOD = 40.0;
  localparam real RESET_LENGTH = 400.0;
  localparam int HELD_CYCLES = 150;
  localparam int READY_TIMEOUT = 400;

  real fast_period = 11.111;
  bit  fast_running = 1'b1;
  int  failures = 0;

  logic fr_fast_clk = 1'b0;
  logic fr_slow_clk = 1'b0;
  logic sys_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sys_rst_n = 1'b0;
  logic [47:0] adc_tgt_data = '0;
  logic [47:0] adc_ref_data = '0;
  logic [31:0] pkt_in_data = '0;
  logic pkt_in_last = 1'b0;
  logic pkt_in_valid = 1'b0;
  logic pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic pkt_out_last;
  logic pkt_out_valid;
  logic pkt_out_ready = 1'b1;
  logic [7:0] scan_out;

  los_engine dut (
    .fr_fast_clk   (fr_fast_clk),
    .fr_slow_clk   (fr_slow_clk),
    .core_rst_n    (core_rst_n),
    .adc_tgt_data  (adc_tgt_data),
    .adc_ref_data  (adc_ref_data),
    .sys_clk       (sys_clk),
    .sys_rst_n     (sys_rst_n),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clocks; fr_fast_clk stops low while fast_running is clear
  initial begin
    if ($value$plusargs("period_ns=%f", fast_period)) ;
    forever begin
      #(fast_period / 2.0);
      fr_fast_clk = fast_running ? ~fr_fast_clk : 1'b0;
    end
  end
  always #(SLOW_PERIOD / 2.0) fr_slow_clk = ~fr_slow_clk;
  always #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  task automatic fault(input string text);
    failures++;
    $display("BENCH FAIL: %s at %t", text, $time);
  endtask

  task automatic wait_ready(input string when);
    int waited = 0;
    while (pkt_in_ready !== 1'b1 && waited < READY_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
    end
    if (pkt_in_ready !== 1'b1) fault($sformatf("pkt_in_ready stayed %b for %0d sys cycles %s", pkt_in_ready, waited, when));
  endtask

  // a one-word packet, taken in the first cycle that pkt_in_ready allows
  task automatic write_word(input logic [31:0] data);
    @(negedge sys_clk);
    pkt_in_data = data;
    pkt_in_last = 1'b1;
    pkt_in_valid = 1'b1;
    do @(posedge sys_clk); while (pkt_in_ready !== 1'b1);
    @(negedge sys_clk);
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
  endtask

  initial begin : watchdog
    #(200000.0);
    fault("watchdog");
    $finish;
  end

  initial begin
    // both resets, then the core ready on a running fr_fast_clk
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(5.0);
    sys_rst_n = 1'b1;
    wait_ready("after both resets");

    // Without fr_fast_clk the core cannot leave a core reset, so pkt_in_ready must stay low
    // however long the sys side waits.
    for (int round = 0; round < 3; round++) begin
      repeat (3 + round) @(posedge sys_clk);
      #(0.37 * (round + 1));
      fast_running = 1'b0;
      core_rst_n = 1'b0;
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      repeat (HELD_CYCLES) begin
        @(posedge sys_clk);
        if (pkt_in_ready !== 1'b0) begin
          fault($sformatf("pkt_in_ready %b after a core reset while fr_fast_clk is held", pkt_in_ready));
          break;
        end
      end

      // clock back, ready again, and a write in the first cycle allowed
      fast_running = 1'b1;
      wait_ready("after fr_fast_clk restarted");
      write_word(32'h0000_0000);
    end

    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
