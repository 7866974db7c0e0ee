`timescale 1ns/1ps
// Mode switches at random phases: no core_clk high or low phase below half the fast period
module clock_switch_check;

  logic        fr_fast_clk = 1'b0;
  logic        fr_slow_clk = 1'b0;
  logic        sys_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic [47:0] adc_tgt_data = '0;
  logic [47:0] adc_ref_data = '0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_last = 1'b0;
  logic        pkt_in_valid = 1'b0;
  wire         pkt_in_ready;
  wire  [31:0] pkt_out_data;
  wire         pkt_out_last;
  wire         pkt_out_valid;
  logic        pkt_out_ready = 1'b1;
  wire  [7:0]  scan_out;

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

  real fast_period = 13.333;
  real slow_period = 20.0;
  real sys_period = 16.0;
  real fast_stretch = 0.0;
  real slow_stretch = 0.0;
  int  failures = 0;
  int  switches = 0;
  int  mode = 0;

  longint unsigned rng = 64'h0DDB1A5E5BAD5EED;

  function automatic int urange(int lo, int hi);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return lo + int'(rng % longint'(hi - lo + 1));
  endfunction

  // clocks; the unselected frame clock gets one stretched low phase before each switch
  initial forever begin
    fr_fast_clk = 1'b1;
    #(fast_period / 2.0);
    fr_fast_clk = 1'b0;
    #(fast_period / 2.0 + fast_stretch);
    fast_stretch = 0.0;
  end

  initial begin
    #(7.1);
    forever begin
      fr_slow_clk = 1'b1;
      #(slow_period / 2.0);
      fr_slow_clk = 1'b0;
      #(slow_period / 2.0 + slow_stretch);
      slow_stretch = 0.0;
    end
  end

  initial begin
    #(3.3);
    forever begin
      sys_clk = 1'b1;
      #(sys_period / 2.0);
      sys_clk = 1'b0;
      #(sys_period / 2.0);
    end
  end

  initial begin
    #(11.3);
    forever begin
      scan_clk = 1'b1;
      #(20.0);
      scan_clk = 1'b0;
      #(20.0);
    end
  end

  // converter data follows the fast clock; its values do not matter here
  always @(posedge fr_fast_clk) begin
    adc_tgt_data <= {urange(0, 65535), urange(0, 65535), urange(0, 65535)};
    adc_ref_data <= {urange(0, 65535), urange(0, 65535), urange(0, 65535)};
  end

  // core_clk phases, measured at the net itself
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;
  realtime min_phase;
  bit      watching = 1'b0;
  realtime rise_time = 0.0;
  realtime period_seen = 0.0;

  always @(dut.core_clk) begin
    realtime now;
    now = $realtime;
    if (watching && last_edge > 0.0) begin
      if (now - last_edge < shortest) shortest = now - last_edge;
      if (now - last_edge < min_phase) begin
        failures++;
        $display("CLOCK SWITCH CHECK FAIL: core_clk %s phase of %0.3f ns ending at %0.3f ns, after %0d switches",
                 dut.core_clk ? "low" : "high", now - last_edge, now, switches);
      end
    end
    if (dut.core_clk === 1'b1) begin
      if (rise_time > 0.0) period_seen = now - rise_time;
      rise_time = now;
    end
    last_edge = now;
  end

  task automatic send(logic [31:0] data, bit last);
    @(posedge sys_clk);
    #(1.0);
    pkt_in_data = data;
    pkt_in_last = last;
    pkt_in_valid = 1'b1;
    do @(posedge sys_clk); while (pkt_in_ready !== 1'b1);
    #(1.0);
    pkt_in_valid = 1'b0;
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] value);
    send({4'h1, 20'h0, addr}, 1'b0);
    send(value, 1'b1);
  endtask

  // the selected clock must drive core_clk once the switch is over
  task automatic check_period(int m);
    real want;
    want = m ? slow_period : fast_period;
    repeat (100) @(posedge sys_clk);
    if (period_seen < want - 0.01 || period_seen > want + 0.01) begin
      failures++;
      $display("CLOCK SWITCH CHECK FAIL: core_clk period %0.3f ns in mode %0d after %0d switches", period_seen, m, switches);
    end
  endtask

  initial begin
    // an inexactly represented half period rounds to the picosecond; allow that rounding
    min_phase = fast_period / 2.0 - 0.001;
    #(300.0);
    core_rst_n = 1'b1;
    #(5.0);
    sys_rst_n = 1'b1;
    repeat (20) @(posedge sys_clk);
    watching = 1'b1;

    // short frames, acquisition running through the switches
    write_reg(8'h03, 6);
    write_reg(8'h04, 3);
    write_reg(8'h02, 1);
    check_period(0);

    for (int i = 0; i < 40; i++) begin
      repeat (urange(1, 300)) @(posedge sys_clk);
      #(0.001 * urange(0, 15999));
      if (mode == 0) slow_stretch = 0.001 * urange(0, 19999);
      else fast_stretch = 0.001 * urange(0, 13332);
      mode = 1 - mode;
      switches++;
      write_reg(8'h02, mode ? 6 : 5);
      if (urange(0, 3) == 0) check_period(mode);
    end
    check_period(mode);

    $display("clock switch check: %0d switches, shortest core_clk phase %0.3f ns, limit %0.4f ns", switches, shortest,
             min_phase);
    if (failures == 0) $display("CLOCK SWITCH CHECK PASS");
    else $display("CLOCK SWITCH CHECK FAIL: %0d faults", failures);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("CLOCK SWITCH CHECK FAIL: time-out after %0d switches", switches);
    $finish;
  end

endmodule
