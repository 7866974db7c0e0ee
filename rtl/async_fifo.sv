// Asynchronous FIFO with Gray-coded pointers, write side on one clock, read side on another.
// The writer sees a free count taken from a synchronized, so older, read pointer, which can
// only understate the room. The reader sees data at the head without a read latency.
// Each word's clock runs only for the write that lands on it.
module async_fifo #(
  parameter int WIDTH      = 34,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_en,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  logic [DEPTH-1:0][WIDTH-1:0] words;

  logic [PW-1:0] wr_bin_q;
  logic [PW-1:0] wr_gray_q;
  logic [PW-1:0] wr_bin_next;
  logic [PW-1:0] rd_gray_wr_sync;
  logic [PW-1:0] rd_bin_wr_sync;
  logic [PW-1:0] wr_used;
  logic          wr_accept;

  logic [PW-1:0] rd_bin_q;
  logic [PW-1:0] rd_gray_q;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] wr_gray_rd_sync;
  logic          rd_accept;

  function automatic logic [PW-1:0] gray_to_bin(input logic [PW-1:0] gray);
    logic [PW-1:0] bin;
    bin[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  // write side
  assign rd_bin_wr_sync = gray_to_bin(rd_gray_wr_sync);
  assign wr_used        = wr_bin_q - rd_bin_wr_sync;
  assign wr_free        = PW'(DEPTH) - wr_used;
  assign wr_accept      = wr_en && (wr_free != '0);
  assign wr_bin_next    = wr_bin_q + PW'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_accept) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // memory words
  // Each word is a register of its own, since an array written on sixteen clocks would be read
  // as one memory with sixteen write clocks.
  for (genvar i = 0; i < DEPTH; i++) begin : word
    logic             word_enable;
    logic             word_clk;
    logic [WIDTH-1:0] word_q;

    assign word_enable = wr_accept && wr_bin_q[DEPTH_LOG2-1:0] == DEPTH_LOG2'(i);

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= wr_data;
    end

    assign words[i] = word_q;
  end

  bit_sync #(
    .WIDTH (PW)
  ) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_wr_sync)
  );

  // read side
  assign rd_valid    = rd_gray_q != wr_gray_rd_sync;
  assign rd_accept   = rd_en && rd_valid;
  assign rd_bin_next = rd_bin_q + PW'(1);
  assign rd_data     = words[rd_bin_q[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else if (rd_accept) begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // A core reset clears the write pointer at once but reaches the read side two or three sys_clk
  // edges later, so the pointer takes a third stage here. The reader then never sees the cleared
  // pointer before its own reset, which would show old words as valid.
  bit_sync #(
    .WIDTH  (PW),
    .STAGES (3)
  ) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_rd_sync)
  );

  // Checks start at the first clock edge after a reset. Their two flops are read by nothing else,
  // so synthesis drops them, and the start values keep a simulation from a random state quiet
  // until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic check_reset_seen = 1'b0;
  logic check_armed      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      check_reset_seen <= 1'b1;
      check_armed      <= 1'b0;
    end else begin
      check_armed <= check_reset_seen;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  write_room: assert property (@(posedge wr_clk) disable iff (!wr_rst_n)
    check_armed |-> !(wr_en && wr_free == '0))
    else $error("async_fifo: write while full");
  /* verilator lint_on SYNCASYNCNET */

endmodule
