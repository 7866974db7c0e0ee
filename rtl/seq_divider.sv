// Signed restoring divider, one quotient bit per cycle, quotient rounded toward zero.
// The quotient magnitude is limited to QUOTIENT_WIDTH bits. We check for overflow in the cycle
// after the load, then run one iteration per quotient bit, so done comes QUOTIENT_WIDTH + 2
// cycles after start.
module seq_divider #(
  parameter int DIVIDEND_WIDTH = 32,
  parameter int DIVISOR_WIDTH  = 16,
  parameter int QUOTIENT_WIDTH = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic signed [DIVIDEND_WIDTH-1:0]  dividend,
  input  logic signed [DIVISOR_WIDTH-1:0]   divisor,
  output logic                              done,
  output logic signed [QUOTIENT_WIDTH:0]    quotient,
  output logic                              overflow
);

  localparam int HIGH_WIDTH = (DIVIDEND_WIDTH > QUOTIENT_WIDTH) ? DIVIDEND_WIDTH - QUOTIENT_WIDTH : 1;
  localparam int REM_WIDTH  = (HIGH_WIDTH > DIVISOR_WIDTH + 1) ? HIGH_WIDTH : DIVISOR_WIDTH + 1;
  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 2);

  typedef enum logic [1:0] {IDLE, CHECK, ITERATE, DONE} state_t;

  state_t                        state;
  logic [COUNT_WIDTH-1:0]        bits_left;
  logic [REM_WIDTH-1:0]          remainder;
  logic [QUOTIENT_WIDTH-1:0]     shifter;
  logic [DIVISOR_WIDTH-1:0]      divisor_mag;
  logic                          negative;

  logic [DIVIDEND_WIDTH-1:0]     dividend_mag;
  logic [DIVISOR_WIDTH-1:0]      divisor_in_mag;
  logic [REM_WIDTH-1:0]          trial;
  logic [REM_WIDTH:0]            difference;
  logic [REM_WIDTH:0]            check_difference;

  // magnitudes at the load
  assign dividend_mag   = dividend[DIVIDEND_WIDTH-1] ? DIVIDEND_WIDTH'(-dividend) : DIVIDEND_WIDTH'(dividend);
  assign divisor_in_mag = divisor[DIVISOR_WIDTH-1] ? DIVISOR_WIDTH'(-divisor) : DIVISOR_WIDTH'(divisor);

  // one restoring step
  assign trial      = {remainder[REM_WIDTH-2:0], shifter[QUOTIENT_WIDTH-1]};
  assign difference = {1'b0, trial} - {{(REM_WIDTH + 1 - DIVISOR_WIDTH){1'b0}}, divisor_mag};
  assign check_difference = {1'b0, remainder} - {{(REM_WIDTH + 1 - DIVISOR_WIDTH){1'b0}}, divisor_mag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      bits_left <= '0;
    end else if (start) begin
      state <= CHECK;
    end else begin
      case (state)
        IDLE, DONE: begin
          state <= IDLE;
        end

        CHECK: begin
          bits_left <= COUNT_WIDTH'(QUOTIENT_WIDTH);
          state     <= ITERATE;
        end

        ITERATE: begin
          bits_left <= bits_left - 1'b1;
          if (bits_left == COUNT_WIDTH'(1)) begin
            state <= DONE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // operands and quotient, loaded by every start; a start during a divide abandons it
  always_ff @(posedge clk) begin
    if (start) begin
      remainder   <= REM_WIDTH'(dividend_mag >> QUOTIENT_WIDTH);
      shifter     <= dividend_mag[QUOTIENT_WIDTH-1:0];
      divisor_mag <= divisor_in_mag;
      negative    <= dividend[DIVIDEND_WIDTH-1] ^ divisor[DIVISOR_WIDTH-1];
    end
    if (state == CHECK) begin
      // the high part must be below the divisor, or the quotient does not fit
      overflow <= ~check_difference[REM_WIDTH];
    end
    if (!start && (state == ITERATE)) begin
      remainder <= difference[REM_WIDTH] ? trial : difference[REM_WIDTH-1:0];
      shifter   <= {shifter[QUOTIENT_WIDTH-2:0], ~difference[REM_WIDTH]};
    end
  end

  assign done     = (state == DONE);
  assign quotient = negative ? -$signed({1'b0, shifter}) : $signed({1'b0, shifter});

endmodule
