// Core and sys clocks with their test muxes, reset synchronizers, and core status into sys
module clock_reset (
  input  logic fr_fast_clk,
  input  logic fr_slow_clk,
  input  logic sys_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic sys_rst_n,
  input  logic select_slow,
  output logic core_clk,
  output logic sys_clk_int,
  output logic core_rst_sync_n,
  output logic sys_rst_sync_n,
  output logic sys_parse_rst_n,
  output logic sys_core_rst_sync_n,
  output logic sys_core_ready,
  output logic sys_fast_on,
  output logic sys_slow_on
);

  logic fast_enable;
  logic slow_enable;
  logic core_ready_q;

  // core clock
  clock_mux u_clock_mux (
    .fr_fast_clk (fr_fast_clk),
    .fr_slow_clk (fr_slow_clk),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .core_rst_n  (core_rst_n),
    .select_slow (select_slow),
    .fast_enable (fast_enable),
    .slow_enable (slow_enable),
    .core_clk    (core_clk)
  );

  // core reset
  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n),
    .rst_late_n ()
  );

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= 1'b1;
    end
  end

  // sys clock, placed at the north pins
  sky130_fd_sc_hd__mux2_4 u_sys_clock_mux (
    .A0 (sys_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (sys_clk_int)
  );

  // sys resets
  // Both assert at a sys_clk edge, so no sys register sees a reset of the other domain move its
  // inputs between edges. The parser's copy of the port reset follows one edge later, so that a
  // word taken at the edge where the port's reset asserts still reaches the registers.
  reset_sync #(
    .SYNC_ASSERT (1'b1),
    .LATE_STAGE  (1'b1)
  ) u_sys_reset_sync (
    .clk        (sys_clk_int),
    .rst_n      (sys_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sys_rst_sync_n),
    .rst_late_n (sys_parse_rst_n)
  );

  reset_sync #(
    .SYNC_ASSERT (1'b1)
  ) u_sys_core_reset_sync (
    .clk        (sys_clk_int),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sys_core_rst_sync_n),
    .rst_late_n ()
  );

  // core ready and leg status into sys
  bit_sync #(
    .WIDTH (3)
  ) u_sys_status_sync (
    .clk   (sys_clk_int),
    .rst_n (sys_core_rst_sync_n),
    .d     ({core_ready_q, slow_enable, fast_enable}),
    .q     ({sys_core_ready, sys_slow_on, sys_fast_on})
  );

endmodule
