// Read-modify-write pipeline of one macro. Stage A sends the row to the read port, the read data
// is captured at the start of M, and M adds the access's points to the base with 32-bit
// saturation before W writes the sum. The base is zero for a clear tag, the sum in W when W holds
// the same row, and the SRAM data otherwise. A row returns either in the next cycle or at least
// 25 cycles later, so forwarding from W is the only bypass needed.

module bank_rmw #(
  parameter int SIDE_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [8:0]            in_row,
  input  logic                  in_tag,
  input  logic [16:0]           in_points,
  input  logic [SIDE_WIDTH-1:0] in_side,

  input  logic                  dump_read,
  input  logic [8:0]            dump_row,
  output logic [31:0]           read_data,

  output logic                  wr_valid,
  output logic [8:0]            wr_row,
  output logic [31:0]           wr_sum,
  output logic [16:0]           wr_points,
  output logic [SIDE_WIDTH-1:0] wr_side
);

  logic                  a_valid;
  logic                  a_read;
  logic [8:0]            a_row;
  logic                  a_tag;
  logic [16:0]           a_points;
  logic [SIDE_WIDTH-1:0] a_side;

  logic                  r_valid;
  logic [8:0]            r_row;
  logic                  r_tag;
  logic [16:0]           r_points;
  logic [SIDE_WIDTH-1:0] r_side;

  logic                  m_valid;
  logic [8:0]            m_row;
  logic                  m_tag;
  logic                  m_forward;
  logic [16:0]           m_points;
  logic [SIDE_WIDTH-1:0] m_side;

  logic [31:0]           base;
  logic [32:0]           total;
  logic [31:0]           saturated;
  logic [31:0]           sram_data;

  // A: row to the read port; a window read-back uses the same register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_read  <= 1'b0;
    end else begin
      a_valid <= in_valid;
      a_read  <= in_valid || dump_read;
    end
  end

  always_ff @(posedge clk) begin
    a_row    <= dump_read ? dump_row : in_row;
    a_tag    <= in_tag;
    a_points <= in_points;
    a_side   <= in_side;
  end

  sram_512x32 memory (
    .clk     (clk),
    .wr_en   (wr_valid),
    .wr_addr (wr_row),
    .wr_data (wr_sum),
    .rd_en   (a_read),
    .rd_addr (a_row),
    .rd_data (sram_data)
  );

  // R: the macro answers after the falling edge; the forward decision is taken here against
  // the access that will be in W next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
      m_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_row     <= a_row;
    r_tag     <= a_tag;
    r_points  <= a_points;
    r_side    <= a_side;
    read_data <= sram_data;
    m_row     <= r_row;
    m_tag     <= r_tag;
    m_forward <= m_valid && r_row == m_row;
    m_points  <= r_points;
    m_side    <= r_side;
  end

  // M: base select and saturating add
  always_comb begin
    if (!m_tag)
      base = 32'd0;
    else if (m_forward)
      base = wr_sum;
    else
      base = read_data;
  end

  assign total = {base[31], base} + 33'(signed'(m_points));

  always_comb begin
    if (total[32] != total[31])
      saturated = {total[32], {31{!total[32]}}};
    else
      saturated = total[31:0];
  end

  // W: write port and write stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid  <= 1'b0;
      wr_row    <= 9'd0;
      wr_sum    <= 32'd0;
      wr_points <= 17'd0;
      wr_side   <= '0;
    end else begin
      wr_valid <= m_valid;
      if (m_valid) begin
        wr_row    <= m_row;
        wr_sum    <= saturated;
        wr_points <= m_points;
        wr_side   <= m_side;
      end
    end
  end

  // Checks start at the first clock edge after a reset. Their two flops are read by nothing else,
  // so synthesis drops them, and the start values keep a simulation from a random state quiet
  // until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic check_reset_seen = 1'b0;
  logic check_armed      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_reset_seen <= 1'b1;
      check_armed      <= 1'b0;
    end else begin
      check_armed <= check_reset_seen;
    end
  end

  // Rows two and three cycles apart would need a second bypass, and three apart would meet
  // the macro's read and write of one row.
  /* verilator lint_off SYNCASYNCNET */
  no_row_at_two: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed |-> !(a_valid && m_valid && a_row == m_row));
  no_row_at_three: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed |-> !(a_valid && wr_valid && a_row == wr_row));
  forward_on_row: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed && m_valid && wr_valid && m_row == wr_row |-> m_forward);

  // The macro does not define a read of the row it writes in the same cycle, so the pipeline
  // must never issue one.
  read_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed && wr_valid && a_read |-> wr_row != a_row);
  /* verilator lint_on SYNCASYNCNET */

endmodule
