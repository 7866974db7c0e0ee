`timescale 1ns / 1ps

// Every clock gate's enable is known at every core clock edge after each reset
module enables_known_tb;

  localparam real RESET_LENGTH = 200.0;
  localparam int RUN_CYCLES = 1500;
  localparam int STOP_CYCLES = 1000;
  localparam int DUMP_WORDS_BEFORE_RESET = 10;
  localparam int RESETS_IN_A_RUN = 3;
  localparam int RESETS_IN_A_DUMP = 2;
  localparam int MIN_EDGES = 200;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_FRAMES = 8'h04;
  localparam logic [7:0] ADDR_STEP_FAST = 8'h05;
  localparam logic [7:0] ADDR_STEP_SLOW = 8'h06;
  localparam logic [7:0] ADDR_WEIGHT_TGT = 8'h07;
  localparam logic [7:0] ADDR_WEIGHT_REF = 8'h08;
  localparam logic [7:0] ADDR_SHIFT = 8'h09;
  localparam logic [7:0] ADDR_LOOP = 8'h0A;
  localparam logic [7:0] ADDR_SETPOINT = 8'h0B;
  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] COMMAND_STOP = 32'd2;
  localparam logic [31:0] COMMAND_DUMP_TARGET = 32'd3;

  `include "los_engine_ports.svh"
  `include "port_stimulus.svh"

  // host taking result words
  int ready_percent = 90;
  int words_out = 0;

  always @(negedge sys_clk) begin
    pkt_out_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge sys_clk) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready) begin
      words_out++;
    end
  end

  // gate enables
  // The mirror has 4h+1 entries a bank, 5 at the design's h of 1. The census below counts every
  // clock_gate instance, so a gate that this list leaves out fails the test.
  localparam int SLOT_GATES = 64;
  localparam int FIFO_GATES = 16;
  localparam int MIRROR_ENTRIES = 5;
  localparam int MIRROR_GATES = 2 * 2 * 2 * MIRROR_ENTRIES;
  localparam int PENDING_GATES = 9;
  localparam int ACTIVE_GATES = 3;
  localparam int GATES = SLOT_GATES + FIFO_GATES + MIRROR_GATES + PENDING_GATES + ACTIVE_GATES;
  localparam int FIFO_BASE = SLOT_GATES;
  localparam int MIRROR_BASE = FIFO_BASE + FIFO_GATES;
  localparam int PENDING_BASE = MIRROR_BASE + MIRROR_GATES;
  localparam int ACTIVE_BASE = PENDING_BASE + PENDING_GATES;

  wire [GATES-1:0] enable;
  string gate_name [GATES];

  for (genvar group = 0; group < 4; group++) begin : slot_group
    for (genvar block = 0; block < 16; block++) begin : slot_block
      assign enable[16 * group + block] = dut.u_slot_pipeline.tags.group[group].block[block].u_gate.u_icg.GATE;
    end
  end

  for (genvar index = 0; index < FIFO_GATES; index++) begin : fifo_word
    assign enable[FIFO_BASE + index] = dut.u_result_fifo.word[index].u_gate.u_icg.GATE;
  end

  for (genvar channel = 0; channel < 2; channel++) begin : mirror_channel
    for (genvar bank = 0; bank < 2; bank++) begin : mirror_bank
      for (genvar entry = 0; entry < MIRROR_ENTRIES; entry++) begin : mirror_entry
        localparam int SUM = MIRROR_BASE + 2 * ((2 * channel + bank) * MIRROR_ENTRIES + entry);
        assign enable[SUM] =
          dut.u_fit_path.u_peak_fit.g_mirror_ch[channel].g_mirror_bank[bank].g_entry[entry].u_sum_gate.u_icg.GATE;
        assign enable[SUM + 1] =
          dut.u_fit_path.u_peak_fit.g_mirror_ch[channel].g_mirror_bank[bank].g_entry[entry].u_count_gate.u_icg.GATE;
      end
    end
  end

  for (genvar field = 0; field < PENDING_GATES; field++) begin : pending_field
    assign enable[PENDING_BASE + field] = dut.u_config_shadow.pending[field].u_gate.u_icg.GATE;
  end

  for (genvar part = 0; part < ACTIVE_GATES; part++) begin : active_part
    assign enable[ACTIVE_BASE + part] = dut.u_config_shadow.active[part].u_gate.u_icg.GATE;
  end

  initial begin
    for (int group = 0; group < 4; group++) begin
      for (int block = 0; block < 16; block++) begin
        gate_name[16 * group + block] = $sformatf("u_slot_pipeline.tags.group[%0d].block[%0d].u_gate", group, block);
      end
    end
    for (int index = 0; index < FIFO_GATES; index++) begin
      gate_name[FIFO_BASE + index] = $sformatf("u_result_fifo.word[%0d].u_gate", index);
    end
    for (int channel = 0; channel < 2; channel++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int entry = 0; entry < MIRROR_ENTRIES; entry++) begin
          int sum;
          sum = MIRROR_BASE + 2 * ((2 * channel + bank) * MIRROR_ENTRIES + entry);
          gate_name[sum] = $sformatf("u_fit_path.u_peak_fit.g_mirror_ch[%0d].g_mirror_bank[%0d].g_entry[%0d].u_sum_gate",
                                     channel, bank, entry);
          gate_name[sum + 1] = $sformatf("u_fit_path.u_peak_fit.g_mirror_ch[%0d].g_mirror_bank[%0d].g_entry[%0d].u_count_gate",
                                         channel, bank, entry);
        end
      end
    end
    for (int field = 0; field < PENDING_GATES; field++) begin
      gate_name[PENDING_BASE + field] = $sformatf("u_config_shadow.pending[%0d].u_gate", field);
    end
    for (int part = 0; part < ACTIVE_GATES; part++) begin
      gate_name[ACTIVE_BASE + part] = $sformatf("u_config_shadow.active[%0d].u_gate", part);
    end
  end

  // census of the design's gates
  int gates_found = 0;
  bind clock_gate enable_census census ();

  // sampling at both core clock edges
  localparam int PHASES = 8;
  localparam string PHASE_NAME [PHASES] = '{
    "both resets at power-up",
    "core reset alone, stopped",
    "sys reset alone, stopped",
    "core reset alone in a run",
    "sys reset alone in a run",
    "both resets in a run",
    "core reset alone in a dump",
    "sys reset alone in a dump"
  };

  bit checking = 1'b0;
  int phase = 0;
  int edges [PHASES] = '{default: 0};
  int unknown_edges [PHASES] = '{default: 0};
  int clock_unknown = 0;
  int reported = 0;
  logic [GATES-1:0] opened = '0;

  always @(posedge dut.core_clk or negedge dut.core_clk) begin
    if (checking) begin
      edges[phase]++;
      if ($isunknown(dut.core_clk)) begin
        clock_unknown++;
        if (reported < 20) begin
          reported++;
          $error("core_clk is %b at %t (%s)", dut.core_clk, $realtime, PHASE_NAME[phase]);
        end
      end
      if ($isunknown(enable)) begin
        unknown_edges[phase]++;
        for (int index = 0; index < GATES; index++) begin
          if ($isunknown(enable[index]) && reported < 20) begin
            reported++;
            $error("enable of %s is %b at %t (%s)", gate_name[index], enable[index], $realtime, PHASE_NAME[phase]);
          end
        end
      end else begin
        opened |= enable;
      end
    end
  end

  task automatic wait_sys(input int cycles);
    repeat (cycles) @(posedge sys_clk);
  endtask

  // Every pending field is written, so each pending gate opens for a write as well as in reset.
  // A window of 64 slots over 16 frames makes runs of 512 core cycles, long enough for the fit.
  task automatic configure();
    write_register(ADDR_WINDOW, 32'd6);
    write_register(ADDR_FRAMES, 32'd15);
    write_register(ADDR_STEP_FAST, 32'h0040_0000);
    write_register(ADDR_STEP_SLOW, 32'h0040_0000);
    write_register(ADDR_WEIGHT_TGT, 32'h0100_0100);
    write_register(ADDR_WEIGHT_REF, 32'h0100_0100);
    write_register(ADDR_SHIFT, 32'h0000_0808);
    write_register(ADDR_LOOP, 32'h000F_0B01);
    write_register(ADDR_SETPOINT, 32'd32 << 16);
  endtask

  task automatic start_run();
    configure();
    write_register(ADDR_COMMAND, COMMAND_START);
    wait_sys(RUN_CYCLES);
  endtask

  task automatic stop_run();
    write_register(ADDR_COMMAND, COMMAND_STOP);
    wait_sys(STOP_CYCLES);
  endtask

  // A slow host makes the dump wait for FIFO room, so the reset finds it in progress.
  task automatic start_dump();
    int first;
    int waited;
    ready_percent = 25;
    write_register(ADDR_COMMAND, COMMAND_DUMP_TARGET);
    first = words_out;
    waited = 0;
    while (words_out < first + DUMP_WORDS_BEFORE_RESET && waited < READY_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
    end
  endtask

  // resets, asserted off the clock edges
  int stimulus_faults = 0;

  task automatic pulse_reset(input bit core, input bit sys, input string state);
    #(0.1 * $urandom_range(1, 159));
    if (state == "running" && dut.core_running !== 1'b1
        || state == "dumping" && dut.core_dumping !== 1'b1
        || state == "stopped" && (dut.core_running !== 1'b0 || dut.core_dumping !== 1'b0)) begin
      stimulus_faults++;
      $error("the core was not %s when the reset came at %t (%s)", state, $realtime, PHASE_NAME[phase]);
    end
    if (core) core_rst_n = 1'b0;
    if (sys) sys_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
  endtask

  task automatic enter(input int number);
    phase = number;
    $display("enables known: %s from %t", PHASE_NAME[phase], $realtime);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // The design's own assertions see X until its flops are reset, so they are off until then.
    $assertoff(0, dut);

    // both resets from the simulator's unknown start, released together
    enter(0);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    checking = 1'b1;
    wait_sys(24);
    $asserton(0, dut);
    read_register(ADDR_ID);
    configure();

    // core reset with a pending configuration
    enter(1);
    pulse_reset(1'b1, 1'b0, "stopped");
    configure();

    enter(2);
    pulse_reset(1'b0, 1'b1, "stopped");
    read_register(ADDR_STATUS);
    wait_sys(100);

    // core reset in a run, with a write on its way in, at a few points of the run
    enter(3);
    repeat (RESETS_IN_A_RUN) begin
      start_run();
      wait_sys($urandom_range(0, 500));
      fork
        write_register(ADDR_SETPOINT, 32'd16 << 16);
        begin
          wait_sys(2);
          pulse_reset(1'b1, 1'b0, "running");
        end
      join
    end
    start_run();

    // sys reset in a run, with a read on its way in; the run goes on through it
    enter(4);
    repeat (RESETS_IN_A_RUN) begin
      wait_sys($urandom_range(100, 600));
      fork
        read_register(ADDR_STATUS);
        pulse_reset(1'b0, 1'b1, "running");
      join
    end
    wait_sys(RUN_CYCLES);

    enter(5);
    repeat (RESETS_IN_A_RUN) begin
      wait_sys($urandom_range(0, 500));
      pulse_reset(1'b1, 1'b1, "running");
      start_run();
    end
    stop_run();

    enter(6);
    repeat (RESETS_IN_A_DUMP) begin
      start_dump();
      pulse_reset(1'b1, 1'b0, "dumping");
      ready_percent = 90;
      start_run();
      stop_run();
    end

    enter(7);
    repeat (RESETS_IN_A_DUMP) begin
      start_dump();
      pulse_reset(1'b0, 1'b1, "dumping");
      ready_percent = 90;
      wait_sys(STOP_CYCLES);
    end
    start_run();
    stop_run();

    // verdict
    begin
      int total;
      int unknown;
      bit failed;
      total = 0;
      unknown = 0;
      failed = stimulus_faults != 0 || clock_unknown != 0;
      for (int number = 0; number < PHASES; number++) begin
        $display("enables known: %6d core clock edges, %0d with an unknown enable, %s",
                 edges[number], unknown_edges[number], PHASE_NAME[number]);
        total += edges[number];
        unknown += unknown_edges[number];
        if (edges[number] < MIN_EDGES) begin
          failed = 1'b1;
          $error("only %0d core clock edges sampled in phase %s", edges[number], PHASE_NAME[number]);
        end
      end
      $display("enables known: gates opened: slot flags %0d of %0d, FIFO words %0d of %0d, mirror %0d of %0d, pending %0d of %0d, active %0d of %0d",
               $countones(opened[FIFO_BASE-1:0]), SLOT_GATES,
               $countones(opened[MIRROR_BASE-1:FIFO_BASE]), FIFO_GATES,
               $countones(opened[PENDING_BASE-1:MIRROR_BASE]), MIRROR_GATES,
               $countones(opened[ACTIVE_BASE-1:PENDING_BASE]), PENDING_GATES,
               $countones(opened[GATES-1:ACTIVE_BASE]), ACTIVE_GATES);
      // A gate that never opened was only seen with its load condition false.
      for (int index = 0; index < GATES; index++) begin
        if (opened[index] !== 1'b1) begin
          failed = 1'b1;
          $error("%s never opened", gate_name[index]);
        end
      end
      if (gates_found != GATES) begin
        failed = 1'b1;
        $error("the design has %0d clock gates, the bench lists %0d", gates_found, GATES);
      end
      if (unknown != 0) failed = 1'b1;
      if (!failed) begin
        $display("ENABLES KNOWN PASS: %0d gates known at %0d core clock edges, %0d result words", GATES, total, words_out);
      end else begin
        $error("ENABLES KNOWN FAIL: %0d of %0d core clock edges with an unknown enable, %0d gates found of %0d",
               unknown, total, gates_found, GATES);
      end
    end
    $finish;
  end

endmodule
