`timescale 1ns / 1ps

// Runs just longer and just shorter than the fit at a fit half-width of 4, with the design's assertions on
module fit_h4_tb;

  localparam real RESET_LENGTH = 200.0;
  localparam int HALF_WIDTH = 4;
  localparam int WINDOW_LOG2 = 6;
  localparam int FRAMES_M1 = 22;
  localparam int RECORD_WORDS = 6;
  localparam int STOP_WAIT_CYCLES = 2000;

  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_FRAMES = 8'h04;
  localparam logic [7:0] ADDR_STEP_FAST = 8'h05;
  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] COMMAND_STOP = 32'd2;

  // A run of 23 frames of 64 slots takes 736/s core cycles at step s. These steps give runs of 732
  // down to 727 cycles, which brackets the fit's own length at h = 4. Most runs are of 728 cycles,
  // whose close comes one cycle before the vertex division of the fit before it ends.
  localparam int STEPS = 6;
  localparam logic [23:0] STEP [STEPS] = '{24'h405988, 24'h406F11, 24'h4086AA, 24'h409D52, 24'h40B40C, 24'h40CAD5};
  localparam int RUNS [STEPS] = '{20, 20, 20, 20, 150, 20};

  `include "los_engine_ports.svh"
  `include "port_stimulus.svh"

  defparam dut.FIT_HALF_WIDTH = HALF_WIDTH;

  int faults = 0;

  function automatic void fault(input string text);
    faults++;
    if (faults <= 20) $error("%s", text);
  endfunction

  // run closes and fit lengths, from the fit sequencer
  wire fit_start = dut.u_fit_path.u_peak_fit.fit_start;
  wire fit_done = dut.u_fit_path.u_peak_fit.fit_done;

  longint core_cycle = 0;
  longint close_cycle [$];
  int fit_length [$];

  always @(posedge dut.core_clk) begin
    core_cycle++;
    if (fit_done === 1'b1 && close_cycle.size() != 0) begin
      fit_length.push_back(int'(core_cycle - close_cycle[$]));
    end
    if (fit_start === 1'b1) begin
      close_cycle.push_back(core_cycle);
    end
  end

  // records
  logic [31:0] words [$];
  logic [23:0] steps_written [$];
  bit reported [int];
  int last_index = -1;

  always @(posedge sys_clk) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      words.push_back(pkt_out_data);
      if (pkt_out_last === 1'b1) begin
        if (words.size() != RECORD_WORDS || words[0][31:28] != 4'h8) begin
          fault($sformatf("packet of %0d words with header %h at %t", words.size(), words[0], $realtime));
        end else begin
          check_record();
        end
        words.delete();
      end else if (words.size() >= RECORD_WORDS) begin
        fault($sformatf("word 5 of a record without pkt_out_last at %t", $realtime));
        words.delete();
      end
    end
  end

  function automatic void check_record();
    int index;
    int dropped;
    logic [26:0] target;
    logic [26:0] reference;
    logic [31:0] range;
    logic [23:0] step;
    bit step_known;
    real points;

    index = words[0][15:0];
    dropped = words[0][23:16];
    target = words[1][26:0];
    reference = words[2][26:0];
    range = 32'($signed({1'b0, target}) - $signed({1'b0, reference}));
    step = words[4][23:0];
    reported[index] = 1'b1;

    // every run is reported or counted as dropped
    if (index <= last_index) begin
      fault($sformatf("run %0d reported after run %0d", index, last_index));
    end else if (dropped != index - last_index - 1) begin
      fault($sformatf("run %0d reports %0d dropped, but %0d runs were skipped since run %0d",
                      index, dropped, index - last_index - 1, last_index));
    end
    last_index = index;

    // fields
    if (index == 0 && words[0][27:26] != 2'b11) begin
      fault($sformatf("run 0 is not flagged lost on both channels: %h", words[0]));
    end
    if (words[1][31:27] != 0 || words[2][31:27] != 0 || target >= (27'd1 << (WINDOW_LOG2 + 16))
        || reference >= (27'd1 << (WINDOW_LOG2 + 16))) begin
      fault($sformatf("run %0d: position outside the window: %h %h", index, words[1], words[2]));
    end
    if (words[3] != range) begin
      fault($sformatf("run %0d: range %h, but the positions give %h", index, words[3], range));
    end
    if (words[4][31:24] != FRAMES_M1) begin
      fault($sformatf("run %0d: %0d frames", index, words[4][31:24] + 1));
    end
    step_known = 1'b0;
    foreach (steps_written[number]) begin
      if (steps_written[number] == step) step_known = 1'b1;
    end
    if (!step_known) begin
      fault($sformatf("run %0d: step %h was never written", index, step));
    end
    points = real'((FRAMES_M1 + 1) << WINDOW_LOG2) * real'(1 << 22) / real'(step);
    if (words[5][31:20] != 0 || real'(words[5][19:0]) < points - 2.0 || real'(words[5][19:0]) > points + 2.0) begin
      fault($sformatf("run %0d: word 5 is %h, about %0.1f points expected", index, words[5], points));
    end
  endfunction

  // Each run's fit either ends before the next run closes, and gives a record, or is abandoned
  // and counted. Where the next run closes the fit's length or one cycle less after it, either
  // outcome is accepted.
  task automatic check_outcomes();
    int length;
    int interval;
    int records;
    int dropped;
    if (fit_length.size() == 0) begin
      fault("no fit finished");
      return;
    end
    length = fit_length[0];
    foreach (fit_length[number]) begin
      if (fit_length[number] != length) begin
        fault($sformatf("fits took %0d and %0d cycles", length, fit_length[number]));
        break;
      end
    end
    if (last_index != close_cycle.size() - 1) begin
      fault($sformatf("%0d runs closed, the last record is of run %0d", close_cycle.size(), last_index));
    end
    records = 0;
    dropped = 0;
    foreach (close_cycle[run]) begin
      interval = run + 1 < close_cycle.size() ? int'(close_cycle[run + 1] - close_cycle[run]) : 1 << 30;
      if (reported.exists(run)) begin
        records++;
      end else begin
        dropped++;
      end
      if (interval > length && !reported.exists(run)) begin
        fault($sformatf("run %0d was dropped, though the next run closed %0d cycles later and a fit takes %0d",
                        run, interval, length));
      end else if (interval < length - 1 && reported.exists(run)) begin
        fault($sformatf("run %0d was reported, though the next run closed %0d cycles later and a fit takes %0d",
                        run, interval, length));
      end
    end
    $display("fit h4: %0d runs closed, %0d records, %0d dropped, fit length %0d core cycles",
             close_cycle.size(), records, dropped, length);
  endtask

  task automatic write_step(input logic [23:0] step);
    steps_written.push_back(step);
    write_register(ADDR_STEP_FAST, step);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);

    // The design's own assertions see X until its flops are reset, so they are off until then.
    $assertoff(0, dut);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    repeat (24) @(posedge sys_clk);
    $asserton(0, dut);

    write_register(ADDR_WINDOW, WINDOW_LOG2);
    write_register(ADDR_FRAMES, FRAMES_M1);
    write_step(STEP[0]);
    write_register(ADDR_COMMAND, COMMAND_START);
    for (int number = 0; number < STEPS; number++) begin
      if (number > 0) write_step(STEP[number]);
      repeat (RUNS[number] * 730) @(posedge dut.core_clk);
    end
    write_register(ADDR_COMMAND, COMMAND_STOP);
    repeat (STOP_WAIT_CYCLES) @(posedge sys_clk);

    check_outcomes();
    if (faults == 0) begin
      $display("FIT H4 RECORDS PASS: %0d runs, every record and dropped count as the fit's length gives", close_cycle.size());
    end else begin
      $error("FIT H4 RECORDS FAIL: %0d faults", faults);
    end
    $finish;
  end

endmodule
