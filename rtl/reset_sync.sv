// Reset synchronizer, released through two flops, pin bypass in scan mode.
// With SYNC_ASSERT the assertion passes through the same two flops, so the reset reaches its
// registers just after a clock edge and never between edges. LATE_STAGE adds a copy released and
// asserted one edge after the main output.
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0,
  parameter bit LATE_STAGE  = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_late_n
);

  logic stage1_q;
  logic stage2_q;

  if (SYNC_ASSERT) begin : sync_assert
    always_ff @(posedge clk) begin
      stage1_q <= rst_n;
      stage2_q <= stage1_q;
    end
  end else begin : async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= 1'b1;
        stage2_q <= stage1_q;
      end
    end
  end

  // test controls the reset directly
  assign rst_sync_n = scan_mode ? rst_n : stage2_q;

  if (LATE_STAGE) begin : late
    logic stage3_q;

    always_ff @(posedge clk) begin
      stage3_q <= stage2_q;
    end

    assign rst_late_n = scan_mode ? rst_n : stage3_q;
  end else begin : no_late
    assign rst_late_n = rst_sync_n;
  end

endmodule
