// Behavioural model of the 512x32 dual-port SRAM macro for simulation, quiet on every access.
// Inputs are taken on the rising edge, the array is read and written after the falling edge,
// and read data is unknown from 1 ns after the rising edge until 3 ns after the falling edge,
// as the kit's own model of the macro does. A read of the row that port 0 writes in the same
// cycle returns unknown data, because the macro does not define it.

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output reg [31:0] dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_DELAY = 1.0;

  reg [31:0] memory [0:511];

  reg        select0_q;
  reg        write0_q;
  reg [3:0]  mask0_q;
  reg [8:0]  address0_q;
  reg [31:0] data0_q;
  reg        select1_q;
  reg [8:0]  address1_q;

  // port 0 inputs
  always @(posedge clk0) begin
    select0_q  <= !csb0;
    write0_q   <= !web0;
    mask0_q    <= wmask0;
    address0_q <= addr0;
    data0_q    <= din0;
    #(HOLD_DELAY) dout0 = 32'bx;
  end

  // port 1 inputs
  always @(posedge clk1) begin
    select1_q  <= !csb1;
    address1_q <= addr1;
    #(HOLD_DELAY) dout1 = 32'bx;
  end

  // port 0 write and read
  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      if (mask0_q[0]) memory[address0_q][7:0]   <= data0_q[7:0];
      if (mask0_q[1]) memory[address0_q][15:8]  <= data0_q[15:8];
      if (mask0_q[2]) memory[address0_q][23:16] <= data0_q[23:16];
      if (mask0_q[3]) memory[address0_q][31:24] <= data0_q[31:24];
    end
    if (select0_q && !write0_q)
      dout0 <= #(READ_DELAY) memory[address0_q];
  end

  // port 1 read
  always @(negedge clk1) begin
    if (select1_q) begin
      if (select0_q && write0_q && address0_q == address1_q)
        dout1 <= #(READ_DELAY) 32'bx;
      else
        dout1 <= #(READ_DELAY) memory[address1_q];
    end
  end

endmodule
