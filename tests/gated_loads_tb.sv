`timescale 1ns/1ps
// Port-level testbench of los_engine for the gated register groups and for core resets during a dump
module gated_loads_tb;
  import los_model_pkg::*;

  // pkt_out_ready starts low, as the ready driver holds it in reset
  `define PKT_OUT_READY_START 1'b0
  `include "los_engine_ports.svh"

  string  test_name = "flags";
  real    fast_period = 11.111;
  real    slow_period = 20.0;
  real    sys_period = 16.0;
  real    reset_ns = 200.0;
  real    watchdog_ns = 2.0e6;
  bit     finished = 1'b0;

  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state % 64'(limit));
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s at %0.1f ns", test_name, message, $realtime);
    $finish;
  endfunction

  // clocks
  initial begin : fast_clock
    void'($value$plusargs("period_ns=%f", fast_period));
    forever begin
      fr_fast_clk = 1'b1;
      #(fast_period / 2.0);
      fr_fast_clk = 1'b0;
      #(fast_period / 2.0);
    end
  end

  initial begin : slow_clock
    #(7.1);
    forever begin
      fr_slow_clk = 1'b1;
      #(slow_period / 2.0);
      fr_slow_clk = 1'b0;
      #(slow_period / 2.0);
    end
  end

  initial begin : system_clock
    #(3.3);
    forever begin
      sys_clk = 1'b1;
      #(sys_period / 2.0);
      sys_clk = 1'b0;
      #(sys_period / 2.0);
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge fr_fast_clk);
  endtask

  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge sys_clk);
  endtask

  // output packets
  class packet_words;
    logic [31:0] words[$];
  endclass

  typedef enum int {READY_ALWAYS, READY_HELD, READY_RANDOM} ready_mode_t;

  ready_mode_t  ready_mode = READY_ALWAYS;
  packet_words  open_packet = null;
  packet_words  records[$];
  packet_words  dumps[$];
  packet_words  responses[$];
  int           aborted = 0;
  bit           out_waiting = 1'b0;
  logic [32:0]  out_held = '0;

  function automatic int expected_length(logic [31:0] header);
    case (header[31:28])
      PKT_RECORD: return 6;
      PKT_RESP:   return 2;
      PKT_DUMP:   return int'(header[15:0]) + 1;
      default:    return 0;
    endcase
  endfunction

  function automatic void take_word(logic [31:0] data, logic last);
    int length;
    if (open_packet == null) open_packet = new;
    open_packet.words.push_back(data);
    length = expected_length(open_packet.words[0]);
    if (length == 0) begin
      fail($sformatf("packet with header %h", open_packet.words[0]));
      return;
    end
    if (last && data == ABORT_WORD && open_packet.words.size() > 1 && open_packet.words.size() != length) begin
      aborted++;
      open_packet = null;
      return;
    end
    if (last != (open_packet.words.size() == length)) begin
      fail($sformatf("packet %h: last flag on word %0d of %0d", open_packet.words[0], open_packet.words.size() - 1,
                     length));
      return;
    end
    if (!last) return;
    case (open_packet.words[0][31:28])
      PKT_RECORD: records.push_back(open_packet);
      PKT_RESP:   responses.push_back(open_packet);
      default:    dumps.push_back(open_packet);
    endcase
    open_packet = null;
  endfunction

  // A word is taken at the rising edge after a falling edge that sees valid and ready.
  initial begin : receiver
    forever begin
      @(negedge sys_clk);
      if (!sys_rst_n) begin
        out_waiting = 1'b0;
      end else if (pkt_out_valid === 1'b1) begin
        if (out_waiting && out_held != {pkt_out_last, pkt_out_data})
          fail("pkt_out word changed while waiting for ready");
        out_waiting = !pkt_out_ready;
        out_held = {pkt_out_last, pkt_out_data};
        if (pkt_out_ready) take_word(pkt_out_data, pkt_out_last);
      end else if (out_waiting) begin
        fail("pkt_out_valid withdrawn while waiting for ready");
      end
    end
  end

  initial begin : ready_driver
    forever begin
      @(posedge sys_clk);
      #(1.0);
      case (ready_mode)
        READY_ALWAYS: pkt_out_ready = sys_rst_n;
        READY_HELD:   pkt_out_ready = 1'b0;
        default:      pkt_out_ready = sys_rst_n && random_below(100) < 60;
      endcase
    end
  end

  // input packets
  realtime taken_at = 0.0;

  task automatic send(logic [31:0] words[$]);
    int guard;
    foreach (words[i]) begin
      @(posedge sys_clk);
      #(1.0);
      pkt_in_valid = 1'b1;
      pkt_in_data = words[i];
      pkt_in_last = (i == words.size() - 1);
      guard = 0;
      do begin
        @(negedge sys_clk);
        guard++;
        if (guard > 4000) fail("input word never taken");
      end while (pkt_in_ready !== 1'b1);
    end
    @(posedge sys_clk);
    taken_at = $realtime;
    #(1.0);
    pkt_in_valid = 1'b0;
    pkt_in_last = 1'b0;
  endtask

  task automatic write_reg(int address, logic [31:0] data);
    send('{{PKT_WRITE, 20'h0, 8'(address)}, data});
  endtask

  task automatic command(int value);
    write_reg(REG_COMMAND, value);
  endtask

  task automatic read_reg(int address, output logic [31:0] value);
    int guard;
    send('{{PKT_READ, 20'h0, 8'(address)}});
    guard = 0;
    while (responses.size() == 0) begin
      @(posedge sys_clk);
      guard++;
      if (guard > 4000) fail("no read response");
    end
    if (responses[0].words[0] != {PKT_RESP, 20'h0, 8'(address)})
      fail($sformatf("read response %h to a read of %0h", responses[0].words[0], address));
    value = responses[0].words[1];
    void'(responses.pop_front());
  endtask

  // STATUS: 0 running, 1 mode, 2 switch, 3 dump, 4 ready
  task automatic wait_stopped();
    logic [31:0] status;
    for (int tries = 0; tries < 400; tries++) begin
      read_reg(REG_STATUS, status);
      if (status[24]) fail("a command or write was refused");
      if (status[15:8] != 0) fail("bad packets counted");
      if (status[4:0] == 5'b10000) return;
      wait_sys(8);
    end
    fail($sformatf("STATUS stays %h", status));
  endtask

  task automatic wait_record(int index, output packet_words record);
    int guard;
    guard = 0;
    forever begin
      while (records.size() > 0) begin
        record = records.pop_front();
        if (int'(record.words[0][15:0]) == index) return;
        if (int'(record.words[0][15:0]) > index)
          fail($sformatf("record of run %0d came before run %0d", record.words[0][15:0], index));
      end
      @(posedge sys_clk);
      guard++;
      if (guard > 20000) fail($sformatf("no record of run %0d", index));
    end
  endtask

  task automatic wait_dump(output packet_words dump);
    int guard;
    guard = 0;
    while (dumps.size() == 0) begin
      @(posedge sys_clk);
      guard++;
      if (guard > 40000) fail("no dump packet");
    end
    dump = dumps.pop_front();
  endtask

  // resets
  task automatic power_on();
    logic [31:0] value;
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    #(300.0);
    core_rst_n = 1'b1;
    #(5.0);
    sys_rst_n = 1'b1;
    wait_ready();
    read_reg(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
    wait_stopped();
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (pkt_in_ready !== 1'b1) begin
      @(posedge sys_clk);
      guard++;
      if (guard > 400) fail("pkt_in_ready stays low after the reset");
    end
  endtask

  // No port takes a word while the core is in reset. The reset reaches the sys side at the second
  // or third sys_clk edge after the pin falls, and pkt_in_ready falls at that edge.
  task automatic core_reset();
    int rises;
    core_rst_n = 1'b0;
    rises = 0;
    #(2.0);
    fork
      begin
        while (!core_rst_n) begin
          @(posedge sys_clk);
          rises++;
          @(negedge sys_clk);
          if (!core_rst_n && rises >= 3 && pkt_in_ready !== 1'b0) fail("pkt_in_ready high during a core reset");
        end
      end
      #(reset_ns - 2.0);
    join_any
    core_rst_n = 1'b1;
  endtask

  // converter data: every sample of a bus equal
  function automatic void drive_samples(int target, int reference);
    adc_tgt_data = {4{12'(target)}};
    adc_ref_data = {4{12'(reference)}};
  endfunction

  function automatic logic [31:0] weight_word(int w0, int w1);
    return {4'h0, 12'(w1), 4'h0, 12'(w0)};
  endfunction

  // Phase model of one acquisition of two runs from START: the pulses of each run and the hits
  // of each slot in the second one.
  int model_points[2];
  int model_hits[2048];
  int model_first_slot;

  function automatic void model_two_runs(logic [23:0] step, int window0, int frames0, int window1, int frames1);
    longint phase;
    longint previous;
    longint slot_floor;
    int     run;
    int     frame;
    int     window;
    int     frames;
    foreach (model_hits[i]) model_hits[i] = 0;
    model_points[0] = 0;
    model_points[1] = 0;
    model_first_slot = -1;
    phase = 0;
    previous = 0;
    run = 0;
    frame = 0;
    window = window0;
    frames = frames0;
    for (longint pulse = 0; pulse < 64'd1000000; pulse++) begin
      slot_floor = phase >>> 22;
      if (pulse > 0 && (slot_floor >>> window) != (previous >>> window)) begin
        frame++;
        if (frame == frames) begin
          run++;
          if (run == 2) break;
          frame = 0;
          window = window1;
          frames = frames1;
          model_first_slot = int'(slot_floor % 64'(1 << window1));
        end
      end
      previous = slot_floor;
      model_points[run]++;
      if (run == 1) model_hits[int'(slot_floor % 64'(1 << window1))]++;
      phase += 64'(step);
    end
  endfunction

  function automatic void check_record(packet_words record, int index, int frames, logic [23:0] step, int points,
                                       int dropped);
    if (record.words[0][23:16] != 8'(dropped))
      fail($sformatf("record of run %0d counts %0d dropped, expected %0d", index, record.words[0][23:16], dropped));
    if (record.words[4] != {8'(frames - 1), step})
      fail($sformatf("record of run %0d: word 4 %h, expected %h", index, record.words[4], {8'(frames - 1), step}));
    if (record.words[5][30:0] != {11'h0, 20'(points)})
      fail($sformatf("record of run %0d: word 5 %h, expected %0d points and no clipping", index, record.words[5],
                     points));
  endfunction

  function automatic void check_dump(packet_words dump, int channel, int length, int point, string what);
    if (dump.words[0] != {PKT_DUMP, 1'(channel), 11'h0, 16'(length)})
      fail($sformatf("%s: dump header %h", what, dump.words[0]));
    for (int slot = 0; slot < length; slot++) begin
      if (dump.words[slot+1] != 32'(model_hits[slot] * point)) begin
        fail($sformatf("%s: slot %0d of channel %0d reads %0d, expected %0d (%0d hits of %0d)", what, slot, channel,
                       $signed(dump.words[slot+1]), model_hits[slot] * point, model_hits[slot], point));
        return;
      end
    end
  endfunction

  // The slot flags
  //
  // The window is first filled in every slot. Each case then starts with a run of 64 slots and
  // hands over to a run of 2,048 slots whose first pulses land at 64 J + 0 or 1 (J frames), so
  // the cycle that clears every flag also sets row 16 J of one or two of the groups 0 to 2. A
  // flag that loads in the clear with the wrong row keeps an old value in a slot of the run,
  // which the dump shows. Since every run starts at a multiple of 64 slots or one above it, a
  // clear cycle never sets group 3 nor a row that is not a multiple of 16.
  localparam int CASES = 5;
  localparam logic [23:0] CASE_STEP [CASES] = '{24'h500000, 24'h4CCCCD, 24'h500000, 24'h400000, 24'h4CCCCD};
  localparam int CASE_FRAMES [CASES] = '{26, 37, 41, 46, 16};

  task automatic fill_window();
    packet_words record;
    int          index;
    int          received;

    // full window at step 1, one hit per slot and run; the FIFO fills while pkt_out_ready is low
    drive_samples(3, 5);
    write_reg(REG_FRAMES, 0);
    ready_mode = READY_HELD;
    command(CMD_START);
    wait_core(3 * 1024 + 600);
    ready_mode = READY_RANDOM;
    command(CMD_STOP);
    wait_stopped();
    wait_core(600);

    // records lost to the full FIFO are counted in the next record sent
    index = -1;
    received = 0;
    while (records.size() > 0) begin
      record = records.pop_front();
      check_record(record, int'(record.words[0][15:0]), 1, 24'h400000, 2048,
                   int'(record.words[0][15:0]) - index - 1);
      index = int'(record.words[0][15:0]);
      received++;
    end
    if (received < 3 || index + 1 == received) fail("no record was dropped while the FIFO was full");
    ready_mode = READY_ALWAYS;
  endtask

  task automatic flag_case(int number);
    packet_words record;
    packet_words dump;
    logic [23:0] step;
    int          frames;
    int          target;
    int          reference;
    int          point_target;

    step = CASE_STEP[number];
    frames = CASE_FRAMES[number];
    target = 9 + number;
    reference = 40 - number;
    model_two_runs(step, 6, frames, 11, 2);

    // the second run's target weights and shift are written while the first one runs
    drive_samples(target, reference);
    records.delete();
    write_reg(REG_WINDOW, 6);
    write_reg(REG_FRAMES, frames - 1);
    write_reg(REG_STEP_FAST, step);
    write_reg(REG_WEIGHT_TGT, weight_word(256, 256));
    write_reg(REG_SHIFT, 32'h0808);
    command(CMD_START);
    write_reg(REG_WINDOW, 11);
    write_reg(REG_FRAMES, 1);
    write_reg(REG_WEIGHT_TGT, weight_word(3 + number, 5));
    write_reg(REG_SHIFT, 32'h0800);
    point_target = gate_point(target, target, {12'(5), 12'(3 + number)}, 4'd0);

    // STOP lands in the second run, at least 500 cycles before its end
    wait_record(0, record);
    check_record(record, 0, frames, step, model_points[0], 0);
    command(CMD_STOP);
    wait_record(1, record);
    check_record(record, 1, 2, step, model_points[1], 0);
    wait_stopped();
    wait_core(400);
    if (records.size() > 0) fail("a run started after STOP");

    command(CMD_DUMP_TGT);
    wait_dump(dump);
    check_dump(dump, 0, 2048, point_target, $sformatf("case %0d, first slot %0d", number, model_first_slot));
    if (!finished)
      $display("[%0.1f ns] case %0d: first slot %0d of the 2,048-slot run, %0d and %0d pulses", $realtime, number,
               model_first_slot, model_points[0], model_points[1]);
    wait_stopped();
  endtask

  task automatic test_flags();
    power_on();
    fill_window();
    for (int number = 0; number < CASES; number++) flag_case(number);
  endtask

  // Core resets
  //
  // A core reset in any cycle of a dump ends it: at most a cut packet closed by the abort word
  // leaves, and nothing after the reset. The reset moves over the cycles in which the command
  // reaches the core (about 55 to 80 ns after its last word at both grades) in 1 ns steps, then
  // into the packet.
  task automatic reset_in_dump(real delay);
    int dumps_before;
    int aborted_before;
    int records_before;
    dumps_before = dumps.size();
    aborted_before = aborted;
    command(CMD_DUMP_TGT);
    while ($realtime < taken_at + delay) #(0.1);
    core_reset();
    records_before = records.size();
    wait_ready();
    wait_sys(20);
    if (dumps.size() != dumps_before || records.size() != records_before || open_packet != null)
      fail($sformatf("packet after a core reset %0.1f ns after the dump command", delay));
    if (aborted > aborted_before + 1) fail("two packets aborted by one reset");
  endtask

  // An acquisition cut by a core reset, then runs of 16 frames of 64 slots at step 1 and their
  // window, sent through a full FIFO
  task automatic reset_in_run(int cycles);
    packet_words dump;
    int          target;
    int          records_before;

    target = -7 + cycles % 5;
    drive_samples(target, 11);
    write_reg(REG_WINDOW, 11);
    write_reg(REG_FRAMES, 0);
    command(CMD_START);
    wait_core(cycles);
    core_reset();
    records_before = records.size();
    wait_ready();
    wait_sys(20);
    if (dumps.size() > 0 || records.size() != records_before || open_packet != null)
      fail("packet after a core reset in a run");
    records.delete();
    wait_stopped();

    write_reg(REG_WINDOW, 6);
    write_reg(REG_FRAMES, 15);
    command(CMD_START);
    wait_core(1100);
    command(CMD_STOP);
    wait_stopped();
    foreach (model_hits[i]) model_hits[i] = 16;
    ready_mode = READY_HELD;
    command(CMD_DUMP_TGT);
    wait_sys(100);
    ready_mode = READY_RANDOM;
    wait_dump(dump);
    check_dump(dump, 0, 64, gate_point(target, target, {12'h100, 12'h100}, 4'd8), "first runs after a core reset");
    ready_mode = READY_ALWAYS;
    wait_stopped();
    command(CMD_DUMP_REF);
    wait_dump(dump);
    check_dump(dump, 1, 64, gate_point(11, 11, {12'h100, 12'h100}, 4'd8), "first runs after a core reset");
    wait_stopped();
    records.delete();
  endtask

  task automatic test_resets();
    power_on();
    for (int step = 0; step < 80; step++) reset_in_dump(30.0 + step);
    for (int step = 0; step < 8; step++) reset_in_dump(120.0 + 20.0 * step);
    if (aborted == 0) fail("no reset cut a dump packet");
    wait_stopped();
    for (int i = 0; i < 3; i++) reset_in_run(300 + 397 * i);
  endtask

  initial begin : watchdog
    #(watchdog_ns);
    fail("watchdog");
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "flags":  test_flags();
      "resets": test_resets();
      default:  fail("unknown test");
    endcase
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
