// Converter input registers, taken straight from the pins.

module adc_capture (
  input  logic        clk,
  input  logic [47:0] adc_tgt_data,
  input  logic [47:0] adc_ref_data,
  output logic [47:0] tgt_samples,
  output logic [47:0] ref_samples
);

  always_ff @(posedge clk) begin
    tgt_samples <= adc_tgt_data;
    ref_samples <= adc_ref_data;
  end

endmodule
