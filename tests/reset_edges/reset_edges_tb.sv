`timescale 1ns / 1ps

// Each reset alone, asserted between sys_clk edges in mid-traffic, moves nothing of the other
// domain and no packet port output between edges
module reset_edges_tb;

  localparam real RESET_LENGTH = 200.0;
  localparam real OUTPUT_DELAY = 6.4;
  localparam int SETTLE_CYCLES = 24;
  localparam int SITUATION_TIMEOUT = 3000;
  localparam int RESPONSE_TIMEOUT = 400;
  localparam int WAITING_WORDS = 11;
  localparam int REPORTED_MOVES = 40;

  // moments of the reset, in ns before the next sys_clk edge
  localparam int OFFSETS = 6;
  localparam real OFFSET [OFFSETS] = '{15.5, 12.5, 8.0, 4.5, 3.5, 0.5};

  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_FRAMES = 8'h04;
  localparam logic [7:0] ADDR_SETPOINT = 8'h0B;
  localparam logic [31:0] COMMAND_START = 32'd1;
  localparam logic [31:0] SETPOINT_BASE = 32'h0010_0000;

  `include "los_engine_ports.svh"
  `include "port_stimulus.svh"

  int faults = 0;
  int moves_reported = 0;
  string case_name = "setup";

  function automatic void fault(input string text);
    faults++;
    $error("%s (%s)", text, case_name);
  endfunction

  // signals that may move only at a sys_clk rising edge
  localparam int SIGNALS = 14;
  localparam int RD_DATA = 7;
  localparam string SIGNAL_NAME [SIGNALS] = '{
    "u_packet_port.fifo_rd_en", "u_packet_port.reg_wr_en", "u_packet_port.reg_addr",
    "u_packet_port.reg_wr_data", "u_result_fifo.rd_bin_q", "u_result_fifo.rd_gray_q",
    "u_result_fifo.rd_valid", "u_result_fifo.rd_data", "u_config_cdc.request_q",
    "u_config_cdc.word_q", "pkt_in_ready", "pkt_out_data", "pkt_out_last", "pkt_out_valid"
  };

  bit checking = 1'b0;
  realtime rise_time = -1.0;
  realtime reset_time = -1.0;
  int edge_moves [SIGNALS] = '{default: 0};
  int between_moves [SIGNALS] = '{default: 0};
  int case_between = 0;

  always @(posedge dut.sys_clk_int) rise_time = $realtime;

  function automatic void moved(input int index);
    if (!checking) return;
    if ($realtime == rise_time) begin
      edge_moves[index]++;
    end else begin
      between_moves[index]++;
      case_between++;
      moves_reported++;
      if (moves_reported > REPORTED_MOVES) begin
        faults++;
        return;
      end
      fault($sformatf("%s moved at %t, %0.3f ns after a sys_clk edge and %0.3f ns after the reset asserted",
                      SIGNAL_NAME[index], $realtime, $realtime - rise_time, $realtime - reset_time));
    end
  endfunction

  always @(dut.u_packet_port.fifo_rd_en) moved(0);
  always @(dut.u_packet_port.reg_wr_en) moved(1);
  always @(dut.u_packet_port.reg_addr) moved(2);
  always @(dut.u_packet_port.reg_wr_data) moved(3);
  always @(dut.u_result_fifo.rd_bin_q) moved(4);
  always @(dut.u_result_fifo.rd_gray_q) moved(5);
  always @(dut.u_result_fifo.rd_valid) moved(6);
  always @(dut.u_config_cdc.request_q) moved(8);
  always @(dut.u_config_cdc.word_q) moved(9);
  always @(pkt_in_ready) moved(10);
  always @(pkt_out_data) moved(11);
  always @(pkt_out_last) moved(12);
  always @(pkt_out_valid) moved(13);

  // The core writes the head word while the reader sees the FIFO empty, so the head moves off the
  // edges then. It must hold still while the reader sees it valid, which takes rd_valid as it
  // stood before the time step of the move.
  logic head_valid_before = 1'b0;
  realtime head_valid_time = -1.0;

  always @(dut.u_result_fifo.rd_valid) begin
    if ($realtime != head_valid_time) begin
      head_valid_before = ~dut.u_result_fifo.rd_valid;
      head_valid_time = $realtime;
    end
  end

  always @(dut.u_result_fifo.rd_data) begin
    if ($realtime == rise_time
        || (head_valid_time == $realtime ? head_valid_before : dut.u_result_fifo.rd_valid) === 1'b1) begin
      moved(RD_DATA);
    end
  end

  // host view of the outputs, sampled where the output delay begins
  logic seen_in_ready = 1'b0;
  logic seen_out_valid = 1'b0;
  logic [31:0] seen_out_data = '0;
  logic seen_out_last = 1'b0;

  always @(posedge sys_clk) begin
    #(SYS_PERIOD - OUTPUT_DELAY);
    seen_in_ready = pkt_in_ready;
    seen_out_valid = pkt_out_valid;
    seen_out_data = pkt_out_data;
    seen_out_last = pkt_out_last;
  end

  // result packets taken by the host; a sys reset loses the packet in progress
  logic [31:0] partial [$];
  logic [39:0] responses [$];
  int sys_resets = 0;
  int records = 0;
  int aborted = 0;

  always @(posedge sys_clk) begin
    if (seen_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      partial.push_back(seen_out_data);
      if (seen_out_last === 1'b1) begin
        if (partial[$] == 32'hE000_0000) begin
          aborted++;
        end else if (partial[0][31:28] == 4'h9 && partial.size() == 2) begin
          responses.push_back({partial[0][7:0], partial[1]});
        end else if (partial[0][31:28] == 4'h8 && partial.size() == 6) begin
          records++;
        end else begin
          fault($sformatf("packet of %0d words with header %h at %t", partial.size(), partial[0], $realtime));
        end
        partial.delete();
      end
    end
  end

  // host sending, one word at a time from a sys_clk edge; a word counts as taken at the first edge
  // at which the host saw ready, and a sys reset ends the packet
  task automatic host_word(input logic [31:0] data, input logic last, input int cut, output bit taken);
    int waited;
    pkt_in_data <= data;
    pkt_in_last <= last;
    pkt_in_valid <= 1'b1;
    waited = 0;
    do begin
      @(posedge sys_clk);
      waited++;
    end while (seen_in_ready !== 1'b1 && waited < READY_TIMEOUT && sys_resets == cut);
    taken = seen_in_ready === 1'b1 && sys_resets == cut;
    pkt_in_valid <= 1'b0;
    pkt_in_last <= 1'b0;
  endtask

  task automatic host_write(input logic [7:0] address, input logic [31:0] value);
    bit taken;
    int cut;
    for (int attempt = 0; attempt < 3; attempt++) begin
      cut = sys_resets;
      host_word({4'h1, 20'h0, address}, 1'b0, cut, taken);
      if (taken) host_word(value, 1'b1, cut, taken);
      if (taken) return;
    end
    fault($sformatf("write of %h to %h not taken", value, address));
  endtask

  task automatic host_read(input logic [7:0] address, output logic [31:0] value, output bit answered);
    bit taken;
    int waited;
    responses.delete();
    host_word({4'h2, 20'h0, address}, 1'b1, sys_resets, taken);
    answered = 1'b0;
    waited = 0;
    while (taken && responses.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
    end
    if (responses.size() != 0 && responses[0][39:32] == address) begin
      value = responses[0][31:0];
      answered = 1'b1;
    end
  endtask

  task automatic start_runs();
    host_write(ADDR_WINDOW, 32'd6);
    host_write(ADDR_FRAMES, 32'd15);
    host_write(ADDR_COMMAND, COMMAND_START);
  endtask

  // result FIFO words that the reader sees
  function automatic int fifo_words();
    logic [4:0] gray;
    logic [4:0] binary;
    gray = dut.u_result_fifo.wr_gray_rd_sync;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    return int'(5'(binary - dut.u_result_fifo.rd_bin_q));
  endfunction

  // One reset, asserted the given time before the next sys_clk edge. The edges are taken from the
  // clock's own period, because a process woken by an edge can run before the edge is recorded.
  task automatic pulse(input bit core, input real offset);
    realtime next_edge;
    next_edge = SYS_PERIOD / 2.0 + SYS_PERIOD * ($floor(($realtime - SYS_PERIOD / 2.0) / SYS_PERIOD) + 1.0);
    #(next_edge - offset - $realtime);
    reset_time = $realtime;
    if (core) begin
      core_rst_n = 1'b0;
    end else begin
      sys_rst_n = 1'b0;
      sys_resets++;
    end
    #(RESET_LENGTH);
    if (pkt_in_ready !== 1'b0) fault("pkt_in_ready high while a reset is held");
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;

    // the host drops what it had of the packet that a sys reset cut off
    if (!core) partial.delete();
  endtask

  task automatic wait_record();
    int first;
    int waited;
    first = records;
    waited = 0;
    while (records == first && waited < SITUATION_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
    end
    if (records == first) fault($sformatf("no record within %0d sys_clk cycles after the reset", waited));
  endtask

  // mid-traffic situations
  localparam int SITUATIONS = 6;
  typedef enum {STALLED, HANDED, CROSSING, HEADER, DATA, DATA_WAITING} situation_t;
  localparam string SITUATION_NAME [SITUATIONS] = '{
    "FIFO words behind a stalled record header", "a write handed to the registers",
    "a write in the configuration crossing", "a write header shown with pkt_in_ready high",
    "a write's data word shown with pkt_in_ready high",
    "a write's data word shown the cycle before pkt_in_ready rises"
  };

  task automatic wait_stalled_header(output bit found);
    int waited;
    waited = 0;
    while (!(seen_out_valid === 1'b0 && partial.size() == 0) && waited < SITUATION_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
    end
    pkt_out_ready <= 1'b0;
    while (!(pkt_out_valid === 1'b1 && fifo_words() >= WAITING_WORDS) && waited < SITUATION_TIMEOUT) begin
      @(posedge sys_clk);
      waited++;
    end
    found = pkt_out_valid === 1'b1 && pkt_out_data[31:28] == 4'h8 && fifo_words() >= WAITING_WORDS;
  endtask

  // Called at a sys_clk edge, returns just after the edge after which the condition holds
  task automatic wait_after_edge(input situation_t situation, input logic [31:0] value, output bit found);
    int waited;
    waited = 0;
    found = 1'b0;
    while (!found && waited < SITUATION_TIMEOUT) begin
      if (waited > 0) @(posedge sys_clk);
      #0.25;
      waited++;
      case (situation)
        HANDED: found = dut.u_packet_port.reg_wr_en === 1'b1 && dut.u_packet_port.reg_addr == ADDR_SETPOINT;
        CROSSING: found = dut.u_config_cdc.request_q === 1'b1 && dut.u_config_cdc.word_q[31:0] == value;
        HEADER: found = pkt_in_valid && pkt_in_data == {4'h1, 20'h0, ADDR_SETPOINT} && pkt_in_ready === 1'b1;
        DATA: found = pkt_in_valid && pkt_in_last && pkt_in_data == value && pkt_in_ready === 1'b1;
        default: found = pkt_in_valid && pkt_in_last && pkt_in_data == value && pkt_in_ready === 1'b0;
      endcase
    end
  endtask

  int case_number = 0;
  int landed = 0;

  task automatic reset_case(input bit core, input situation_t situation, input real offset);
    logic [31:0] value;
    logic [31:0] read_value;
    bit found;
    bit answered;

    case_number++;
    case_between = 0;
    value = SETPOINT_BASE + case_number;
    case_name = $sformatf("%s %0.1f ns before an edge, %s", core ? "core_rst_n" : "sys_rst_n", offset,
                          SITUATION_NAME[situation]);

    if (situation == STALLED) begin
      wait_stalled_header(found);
      if (!found) fault("no record header stalled with the FIFO words behind it");
      pulse(core, offset);
      @(posedge sys_clk);
      pkt_out_ready <= 1'b1;
    end else begin
      fork
        host_write(ADDR_SETPOINT, value);
        begin
          wait_after_edge(situation, value, found);
          if (!found) fault("the situation did not come about");
          pulse(core, offset);
        end
      join
    end

    // A write whose header or data word the port met at the reset must land after a core reset.
    if (core && situation >= HEADER) begin
      host_read(ADDR_SETPOINT, read_value, answered);
      if (!answered) begin
        fault($sformatf("no read response after the reset, the write of %h was taken apart", value));
      end else if (read_value != value) begin
        fault($sformatf("SETPOINT reads %h after the reset, %h was written", read_value, value));
      end else begin
        landed++;
      end
    end
    if (core) start_runs();
    wait_record();

    $display("reset edges: %s, %0d moves between edges", case_name, case_between);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // The design's own assertions see X until its flops are reset, so they are off until then.
    $assertoff(0, dut);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge sys_clk);
    $asserton(0, dut);
    checking = 1'b1;
    start_runs();

    for (int kind = 0; kind < 2; kind++) begin
      for (int situation = 0; situation < SITUATIONS; situation++) begin
        for (int number = 0; number < OFFSETS; number++) begin
          reset_case(kind == 1, situation_t'(situation), OFFSET[number]);
        end
      end
    end

    // Each probe must have seen its signal move, or the check above proves nothing.
    for (int index = 0; index < SIGNALS; index++) begin
      $display("reset edges: %s %6d moves at edges, %0d between", SIGNAL_NAME[index], edge_moves[index],
               between_moves[index]);
      if (edge_moves[index] == 0) fault($sformatf("%s never moved", SIGNAL_NAME[index]));
    end
    $display("reset edges: %0d records, %0d aborted packets, %0d of %0d writes landed after a core reset",
             records, aborted, landed, 3 * OFFSETS);
    if (faults == 0) begin
      $display("RESET EDGES PASS: %0d resets, nothing moved between sys_clk edges", case_number);
    end else begin
      $error("RESET EDGES FAIL: %0d faults in %0d resets", faults, case_number);
    end
    $finish;
  end

endmodule
