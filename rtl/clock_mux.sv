// Glitch-free core clock mux over the two frame clocks, with the scan clock as a third leg.
// Each frame leg has its own enable synchronizer on its own frame clock: two rising-edge
// stages, then a falling-edge stage that drives the gate. A leg asks to turn on only
// while the other leg's enable is low, so the old clock stops after its falling edge
// before the new one starts after two of its own rising edges and a falling edge.
// The select must hold until the new leg is on: a request withdrawn while still in its
// synchronizer can otherwise finish after the other leg started. The switch sequence
// waits for the leg status before it can move the select again.
// Each leg is a NAND gate and one NAND merges them, so a clock pin reaches the tree through two
// stages. scan_mode turns the frame legs off and the scan leg on.
module clock_mux (
  input  logic fr_fast_clk,
  input  logic fr_slow_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic select_slow,
  output logic fast_enable,
  output logic slow_enable,
  output logic core_clk
);

  logic fast_request;
  logic slow_request;
  logic fast_request_sync;
  logic slow_request_sync;
  logic fast_enable_q;
  logic slow_enable_q;
  logic fast_gate_enable;
  logic slow_gate_enable;
  logic fast_leg_n;
  logic slow_leg_n;
  logic scan_leg_n;

  // leg requests, interlocked
  assign fast_request = ~select_slow & ~slow_enable_q;
  assign slow_request = select_slow & ~fast_enable_q;

  // fast leg enable
  bit_sync u_fast_sync (
    .clk   (fr_fast_clk),
    .rst_n (core_rst_n),
    .d     (fast_request),
    .q     (fast_request_sync)
  );

  always_ff @(negedge fr_fast_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fast_enable_q <= 1'b0;
    end else begin
      fast_enable_q <= fast_request_sync;
    end
  end

  // slow leg enable
  bit_sync u_slow_sync (
    .clk   (fr_slow_clk),
    .rst_n (core_rst_n),
    .d     (slow_request),
    .q     (slow_request_sync)
  );

  always_ff @(negedge fr_slow_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slow_enable_q <= 1'b0;
    end else begin
      slow_enable_q <= slow_request_sync;
    end
  end

  // leg enables, static in each mode
  sky130_fd_sc_hd__and2b_1 u_fast_enable (
    .A_N (scan_mode),
    .B   (fast_enable_q),
    .X   (fast_gate_enable)
  );

  sky130_fd_sc_hd__and2b_1 u_slow_enable (
    .A_N (scan_mode),
    .B   (slow_enable_q),
    .X   (slow_gate_enable)
  );

  // gates and merge, low-active leg outputs
  sky130_fd_sc_hd__nand2_2 u_fast_gate (
    .A (fr_fast_clk),
    .B (fast_gate_enable),
    .Y (fast_leg_n)
  );

  sky130_fd_sc_hd__nand2_2 u_slow_gate (
    .A (fr_slow_clk),
    .B (slow_gate_enable),
    .Y (slow_leg_n)
  );

  sky130_fd_sc_hd__nand2_2 u_scan_gate (
    .A (scan_clk),
    .B (scan_mode),
    .Y (scan_leg_n)
  );

  sky130_fd_sc_hd__nand3_4 u_merge (
    .A (fast_leg_n),
    .B (slow_leg_n),
    .C (scan_leg_n),
    .Y (core_clk)
  );

  assign fast_enable = fast_enable_q;
  assign slow_enable = slow_enable_q;

  // Checks start at the first edge of each frame clock after a reset that was seen at two of its
  // rising edges, which passes over a zero-length pulse at time 0 while the select is still
  // unknown. The flops are read by nothing else, so synthesis drops them, and the start values
  // keep a simulation from a random state quiet until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic fast_check_reset_low  = 1'b0;
  logic fast_check_reset_seen = 1'b0;
  logic fast_check_armed      = 1'b0;
  logic slow_check_reset_low  = 1'b0;
  logic slow_check_reset_seen = 1'b0;
  logic slow_check_armed      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge fr_fast_clk) begin
    fast_check_reset_low <= !core_rst_n;
    if (fast_check_reset_low && !core_rst_n) begin
      fast_check_reset_seen <= 1'b1;
    end
    fast_check_armed <= fast_check_reset_seen && core_rst_n;
  end

  always_ff @(posedge fr_slow_clk) begin
    slow_check_reset_low <= !core_rst_n;
    if (slow_check_reset_low && !core_rst_n) begin
      slow_check_reset_seen <= 1'b1;
    end
    slow_check_armed <= slow_check_reset_seen && core_rst_n;
  end
  /* verilator lint_on SYNCASYNCNET */

  // the enables change at falling edges, so each rising edge sees them settled
  /* verilator lint_off SYNCASYNCNET */
  legs_apart_fast: assert property (@(posedge fr_fast_clk) disable iff (!core_rst_n)
    fast_check_armed |-> !(fast_enable_q && slow_enable_q))
    else $error("clock_mux: both legs enabled");
  legs_apart_slow: assert property (@(posedge fr_slow_clk) disable iff (!core_rst_n)
    slow_check_armed |-> !(fast_enable_q && slow_enable_q))
    else $error("clock_mux: both legs enabled");
  /* verilator lint_on SYNCASYNCNET */

endmodule
