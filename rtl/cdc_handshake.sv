// Four-phase request and acknowledge carrying one held word from sys to core.
// The word register loads only while the channel is idle, so it is stable from the
// request until the acknowledge has returned to zero, and the core reads it directly.
module cdc_handshake #(
  parameter int WIDTH = 40
) (
  input  logic             sys_clk,
  input  logic             sys_rst_n,
  input  logic             send_valid,
  input  logic [WIDTH-1:0] send_word,
  output logic             send_idle,

  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             recv_valid,
  output logic [WIDTH-1:0] recv_word,
  input  logic             recv_done
);

  logic             request_q;
  logic [WIDTH-1:0] word_q;
  logic             ack_sync;
  logic             request_sync;
  logic             ack_q;

  // sys side
  assign send_idle = ~request_q & ~ack_sync;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      request_q <= 1'b0;
      word_q    <= '0;
    end else if (send_valid && send_idle) begin
      request_q <= 1'b1;
      word_q    <= send_word;
    end else if (ack_sync) begin
      request_q <= 1'b0;
    end
  end

  bit_sync u_ack_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // core side
  bit_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_q),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else if (!request_sync) begin
      ack_q <= 1'b0;
    end else if (recv_done) begin
      ack_q <= 1'b1;
    end
  end

  assign recv_valid = request_sync & ~ack_q;
  assign recv_word  = word_q;

  // Checks start at the first clock edge after a reset. Their two flops are read by nothing else,
  // so synthesis drops them, and the start values keep a simulation from a random state quiet
  // until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic check_reset_seen = 1'b0;
  logic check_armed      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      check_reset_seen <= 1'b1;
      check_armed      <= 1'b0;
    end else begin
      check_armed <= check_reset_seen;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  send_when_idle: assert property (@(posedge sys_clk) disable iff (!sys_rst_n)
    check_armed |-> !(send_valid && !send_idle))
    else $error("cdc_handshake: send while busy");
  /* verilator lint_on SYNCASYNCNET */

endmodule
