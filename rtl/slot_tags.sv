// Run-valid flags of the 2,048 slots, in four groups of 512 selected by slot bits [1:0].
// Each group has one read and one set per cycle. A clear empties every flag in one cycle,
// and a set in the same cycle survives it, so the first accesses of a new run can mark their slots.

module slot_tags (
  input  logic            clk,
  input  logic            rst_n,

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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        flags[g] <= '0;
      else
        for (int r = 0; r < 512; r++)
          flags[g][r] <= (flags[g][r] && !clear) || (set[g] && read_row[g] == 9'(r));
    end

  end

endmodule
