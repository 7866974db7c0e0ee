`timescale 1ns/1ps
// Mode switches at random phases: no core_clk phase below half the fast period, no averaged slot corrupted
module clock_switch_check;

  // Converter data is constant, so every point of a channel has one known value and no capture
  // register sees its input change while the core clock moves between the frame clocks.
  localparam logic [11:0] TARGET_SAMPLE = 12'h555;
  localparam logic [11:0] REFERENCE_SAMPLE = 12'hA3C;
  `define ADC_TGT_START {4{TARGET_SAMPLE}}
  `define ADC_REF_START {4{REFERENCE_SAMPLE}}
  `include "los_engine_ports.svh"

  real fast_period = 13.333;
  real slow_period = 20.0;
  real sys_period = 16.0;
  // Packet inputs change this long after the sys_clk pin edge. With a sys_clk insertion delay of up
  // to 3.0 ns that stays inside the port's input delay window, also with routed delays.
  real input_delay = 4.0;
  real fast_stretch = 0.0;
  real slow_stretch = 0.0;
  int  failures = 0;
  int  switches = 0;
  int  mode = 0;

  longint unsigned rng = 64'h0DDB1A5E5BAD5EED;

  // faults, the first twenty printed
  // A run whose clock or outputs have gone unknown stops at the hundredth fault.
  function automatic void fault(string message);
    failures++;
    if (failures <= 20) $display("CLOCK SWITCH CHECK FAIL: %s", message);
    if (failures == 100) begin
      $display("CLOCK SWITCH CHECK FAIL: stopped at %0d faults after %0d switches", failures, switches);
      $finish;
    end
  endfunction

  function automatic int urange(int lo, int hi);
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return lo + int'(rng % longint'(hi - lo + 1));
  endfunction

  // clocks; the unselected frame clock gets one stretched low phase before each switch
  // The fast frame clock starts low, so that its leg's gate is closed while the reset clears the
  // leg enables from unknown. Started high at time zero, it sent an unknown pulse of 0.18 ns down
  // the tree, which the cells' width checks flagged at ff.
  initial begin
    if ($value$plusargs("fast_period_ns=%f", fast_period)) ;
    #(2.9);
    forever begin
      fr_fast_clk = 1'b1;
      #(fast_period / 2.0);
      fr_fast_clk = 1'b0;
      #(fast_period / 2.0 + fast_stretch);
      fast_stretch = 0.0;
    end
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

  // core_clk phases, measured at the net itself
  // The limit is half the fast period, less a picosecond for the rounding of the half period. Short
  // phases are counted apart from other faults and do not stop the run, so that every switch and
  // window is still checked and the shortest phase is reported.
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;
  realtime steady_shortest;
  realtime min_phase;
  int      short_phases = 0;
  real     phase_allowance = 0.0;
  bit      watching = 1'b0;
  realtime rise_time = 0.0;
  realtime period_seen = 0.0;
  realtime fast_rise_time = 0.0;
  realtime mux_delay = 0.0;

  always @(posedge fr_fast_clk) fast_rise_time = $realtime;

  always @(dut.core_clk) begin
    realtime now;
    string   ended;
    now = $realtime;
    if (watching && last_edge > 0.0) begin
      if (now - last_edge < shortest) shortest = now - last_edge;
      if (now - last_edge < min_phase) begin
        if (dut.core_clk === 1'b1) ended = "low";
        else if (dut.core_clk === 1'b0) ended = "high";
        else ended = "unknown";
        short_phases++;
        if (short_phases <= 5)
          $display("CLOCK SWITCH CHECK FAIL: core_clk %s phase of %0.3f ns ending at %0.3f ns, after %0d switches",
                   ended, now - last_edge, now, switches);
      end
    end
    if (dut.core_clk === 1'b1) begin
      if (rise_time > 0.0) period_seen = now - rise_time;
      rise_time = now;
      if (mode == 0 && switches == 0) mux_delay = now - fast_rise_time;
    end
    last_edge = now;
  end

  task automatic send(logic [31:0] data, bit last);
    @(posedge sys_clk);
    #(input_delay);
    pkt_in_data = data;
    pkt_in_last = last;
    pkt_in_valid = 1'b1;
    do @(posedge sys_clk); while (pkt_in_ready !== 1'b1);
    #(input_delay);
    pkt_in_valid = 1'b0;
  endtask

  task automatic write_reg(logic [7:0] addr, logic [31:0] value);
    send({4'h1, 20'h0, addr}, 1'b0);
    send(value, 1'b1);
  endtask

  task automatic command(int code);
    write_reg(8'h02, code);
  endtask

  // result packets
  localparam int WINDOW_LOG2 = 6;
  localparam int FRAMES = 4;
  localparam int WINDOW = 1 << WINDOW_LOG2;
  logic [31:0] packet[$];
  logic [31:0] status_value;
  int          responses = 0;
  int          dumps = 0;
  int          windows_checked = 0;

  // Each slot of a run gets exactly one point per frame at step 1.0, and with the reset weights and
  // shift a point is the sum of its two samples.
  function automatic logic [31:0] slot_value(logic [11:0] sample);
    return 32'(FRAMES * 2 * int'($signed(sample)));
  endfunction

  function automatic void packet_received();
    logic [31:0] want;
    string       channel;
    case (packet[0][31:28])
      4'h8: if (packet.size() != 6) fault($sformatf("record of %0d words", packet.size()));
      4'h9: begin
        status_value = packet[packet.size() - 1];
        responses++;
      end
      4'hA: begin
        if (packet[0][27]) begin
          channel = "reference";
          want = slot_value(REFERENCE_SAMPLE);
        end else begin
          channel = "target";
          want = slot_value(TARGET_SAMPLE);
        end
        if (packet[0][15:0] != 16'(WINDOW) || packet.size() != WINDOW + 1)
          fault($sformatf("dump header %h with %0d slots", packet[0], packet.size() - 1));
        for (int slot = 1; slot < packet.size(); slot++)
          if (packet[slot] !== want)
            fault($sformatf("%s slot %0d holds %h, expected %h, after %0d switches", channel, slot - 1,
                            packet[slot], want, switches));
        dumps++;
      end
      default: fault($sformatf("unexpected packet %h of %0d words", packet[0], packet.size()));
    endcase
  endfunction

  always @(posedge sys_clk) begin
    if (pkt_out_valid === 1'b1) begin
      packet.push_back(pkt_out_data);
      if (pkt_out_last === 1'b1) begin
        packet_received();
        packet.delete();
      end
    end else if (pkt_out_valid !== 1'b0 && watching) begin
      fault($sformatf("pkt_out_valid unknown at %0.3f ns", $realtime));
    end
  end

  task automatic read_status();
    int previous;
    previous = responses;
    send({4'h2, 20'h0, 8'h01}, 1'b1);
    while (responses == previous) @(posedge sys_clk);
  endtask

  // STATUS bit 0 running, 1 mode, 2 switch in progress, 3 dump in progress
  task automatic wait_status(logic [3:0] mask, logic [3:0] value);
    for (int tries = 0; tries < 200; tries++) begin
      read_status();
      if ((status_value[3:0] & mask) == value) return;
      repeat (10) @(posedge sys_clk);
    end
    fault($sformatf("STATUS stays %h, waiting for %h under %h", status_value, value, mask));
  endtask

  task automatic dump(int code);
    int previous;
    previous = dumps;
    command(code);
    while (dumps == previous) @(posedge sys_clk);
  endtask

  // A run that starts after the switch is complete by the STOP, and the window then holds it.
  task automatic check_window();
    wait_status(4'b0110, {1'b0, 1'b0, 1'(mode), 1'b0});
    repeat (200) @(posedge sys_clk);
    command(2);
    wait_status(4'b1001, 4'b0000);
    dump(3);
    dump(4);
    windows_checked++;
    command(1);
  endtask

  // the selected clock must drive core_clk once the switch is over
  task automatic check_period(int m);
    real want;
    want = m ? slow_period : fast_period;
    repeat (100) @(posedge sys_clk);
    if (period_seen < want - 0.01 || period_seen > want + 0.01)
      fault($sformatf("core_clk period %0.3f ns in mode %0d after %0d switches", period_seen, m, switches));
  endtask

  initial begin
    // fast frame clock of the grade under test
    if ($value$plusargs("fast_period_ns=%f", fast_period)) ;
    // An allowance lowers the limit only where a run must tell a switch's glitch apart from the
    // routed mux's own distortion.
    if ($value$plusargs("phase_allowance_ns=%f", phase_allowance)) ;
    min_phase = fast_period / 2.0 - 0.001 - phase_allowance;
    #(300.0);
    core_rst_n = 1'b1;
    #(5.0);
    sys_rst_n = 1'b1;
    repeat (20) @(posedge sys_clk);
    watching = 1'b1;

    // short frames, acquisition running through the switches
    write_reg(8'h03, WINDOW_LOG2);
    write_reg(8'h04, FRAMES - 1);
    command(1);
    check_period(0);

    steady_shortest = shortest;
    if ($test$plusargs("sdf_file") && mux_delay < 0.01)
      fault($sformatf("core_clk follows fr_fast_clk by %0.3f ns, so no delays were annotated", mux_delay));
    check_window();

    for (int i = 0; i < 40; i++) begin
      repeat (urange(1, 300)) @(posedge sys_clk);
      #(0.001 * urange(0, 15999));
      if (mode == 0) slow_stretch = 0.001 * urange(0, 19999);
      else fast_stretch = 0.001 * urange(0, $rtoi(1000.0 * fast_period) - 1);
      mode = 1 - mode;
      switches++;
      command(mode ? 6 : 5);
      if (urange(0, 3) == 0) begin
        check_period(mode);
        check_window();
      end
    end
    check_period(mode);
    check_window();

    $display("clock switch check: %0d switches, shortest core_clk phase %0.3f ns, limit %0.4f ns, %s %0.3f ns",
             switches, shortest, min_phase, "fast mode alone", steady_shortest);
    $display("clock switch check: %0d windows of %0d slots checked in both channels, %s %0.3f ns",
             windows_checked, WINDOW, "core_clk after fr_fast_clk", mux_delay);
    if (short_phases > 0)
      $display("CLOCK SWITCH CHECK FAIL: %0d core_clk phases under %0.4f ns, shortest %0.3f ns", short_phases,
               min_phase, shortest);
    if (failures == 0 && short_phases == 0) $display("CLOCK SWITCH CHECK PASS");
    else $display("CLOCK SWITCH CHECK FAIL: %0d faults, %0d short phases", failures, short_phases);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("CLOCK SWITCH CHECK FAIL: time-out after %0d switches and %0d faults", switches, failures);
    $finish;
  end

endmodule
