// Run-valid flags of the 2,048 slots, in four groups of 512 selected by slot bits [1:0].
// Each group has one read and one set per cycle. A clear empties every flag in one cycle,
// and a set in the same cycle survives it, so the first accesses of a new run can mark their slots.
// Each group's flags are clocked in 16 blocks of 32 rows, and a block's clock runs only in
// a cycle with a clear or with a set to one of its rows.

module slot_tags (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0][8:0] read_row,
  output logic [3:0]      read_tag,

  input  logic            dump_read,
  input  logic [8:0]      dump_row,

  input  logic [3:0]      set,
  input  logic            clear
);

  logic [3:0][511:0] flags;
  logic [3:0][8:0]   row;

  for (genvar g = 0; g < 4; g++) begin : group

    // The window read-back borrows the arbiter's read port, which is idle while stopped.
    assign row[g]      = dump_read ? dump_row : read_row[g];
    assign read_tag[g] = flags[g][row[g]];

    for (genvar b = 0; b < 16; b++) begin : block
      logic        block_enable;
      logic        block_clk;
      logic [31:0] block_flags;

      assign block_enable = clear || (set[g] && read_row[g][8:5] == 4'(b));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (block_enable),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
      );

      always_ff @(posedge block_clk or negedge rst_n) begin
        if (!rst_n)
          block_flags <= '0;
        else
          for (int r = 0; r < 32; r++)
            block_flags[r] <= (block_flags[r] && !clear) || (set[g] && read_row[g] == 9'(32 * b + r));
      end

      assign flags[g][32*b +: 32] = block_flags;
    end

  end

endmodule
