// Gate unit of one channel. Each pulse's two samples are weighted and summed into a point,
// v = (w0*s0 + w1*s1) >>> shift, saturated to 16 bits, with a clipped bit where it saturated. The weights of a pulse come from the
// pending copy when the pulse starts or belongs to the run that starts in this cycle.
// We split each 12x12 product into a 12x6 low half and a 12x6 high half, so the four stages
// are: weight select, half products, 25-bit sum, shift and saturate.

module gate_unit (
  input  logic             clk,
  input  logic [47:0]      samples,
  input  logic [1:0]       pulse_new_run,
  input  logic [23:0]      act_weight,
  input  logic [23:0]      pend_weight,
  input  logic [3:0]       act_shift,
  input  logic [3:0]       pend_shift,
  output logic [1:0][15:0] point,
  output logic [1:0]       clipped
);

  for (genvar i = 0; i < 2; i++) begin : pulse

    logic        [23:0] sample_q;
    logic        [23:0] weight_q;
    logic        [3:0]  weight_shift;
    logic signed [17:0] low0;
    logic signed [17:0] high0;
    logic signed [17:0] low1;
    logic signed [17:0] high1;
    logic        [3:0]  product_shift;
    logic signed [24:0] sum;
    logic        [3:0]  sum_shift;
    logic signed [24:0] shifted;
    logic               above;
    logic               below;

    // weight select
    always_ff @(posedge clk) begin
      sample_q     <= samples[24*i +: 24];
      weight_q     <= pulse_new_run[i] ? pend_weight : act_weight;
      weight_shift <= pulse_new_run[i] ? pend_shift : act_shift;
    end

    // half products, the low sample bits taken as unsigned
    always_ff @(posedge clk) begin
      low0          <= $signed(weight_q[11:0]) * $signed({1'b0, sample_q[5:0]});
      high0         <= $signed(weight_q[11:0]) * $signed(sample_q[11:6]);
      low1          <= $signed(weight_q[23:12]) * $signed({1'b0, sample_q[17:12]});
      high1         <= $signed(weight_q[23:12]) * $signed(sample_q[23:18]);
      product_shift <= weight_shift;
    end

    // weighted sum
    always_ff @(posedge clk) begin
      sum       <= 25'(low0) + 25'(low1) + (25'(high0) <<< 6) + (25'(high1) <<< 6);
      sum_shift <= product_shift;
    end

    // shift and saturate
    assign shifted = sum >>> sum_shift;
    assign above   = shifted > 25'sd32767;
    assign below   = shifted < -25'sd32768;

    always_ff @(posedge clk) begin
      if (above)
        point[i] <= 16'h7FFF;
      else if (below)
        point[i] <= 16'h8000;
      else
        point[i] <= shifted[15:0];
      clipped[i] <= above || below;
    end

  end

endmodule
