// Port signals of los_engine and its instance dut, included in the body of a testbench

// A bench whose inputs start at other values defines these macros before the include. They are
// taken back at the end, so that nothing compiled later sees them.
`ifndef PKT_OUT_READY_START
  `define PKT_OUT_READY_START 1'b1
`endif
`ifndef ADC_TGT_START
  `define ADC_TGT_START '0
`endif
`ifndef ADC_REF_START
  `define ADC_REF_START '0
`endif

logic        fr_fast_clk = 1'b0;
logic        fr_slow_clk = 1'b0;
logic        sys_clk = 1'b0;
logic        scan_clk = 1'b0;
logic        core_rst_n = 1'b0;
logic        sys_rst_n = 1'b0;
logic [47:0] adc_tgt_data = `ADC_TGT_START;
logic [47:0] adc_ref_data = `ADC_REF_START;
logic [31:0] pkt_in_data = '0;
logic        pkt_in_last = 1'b0;
logic        pkt_in_valid = 1'b0;
wire         pkt_in_ready;
wire  [31:0] pkt_out_data;
wire         pkt_out_last;
wire         pkt_out_valid;
logic        pkt_out_ready = `PKT_OUT_READY_START;
logic        scan_mode = 1'b0;
logic        scan_en = 1'b0;
logic [7:0]  scan_in = '0;
wire  [7:0]  scan_out;

los_engine dut (
  .fr_fast_clk   (fr_fast_clk),
  .fr_slow_clk   (fr_slow_clk),
  .core_rst_n    (core_rst_n),
  .adc_tgt_data  (adc_tgt_data),
  .adc_ref_data  (adc_ref_data),
  .sys_clk       (sys_clk),
  .sys_rst_n     (sys_rst_n),
  .pkt_in_data   (pkt_in_data),
  .pkt_in_last   (pkt_in_last),
  .pkt_in_valid  (pkt_in_valid),
  .pkt_in_ready  (pkt_in_ready),
  .pkt_out_data  (pkt_out_data),
  .pkt_out_last  (pkt_out_last),
  .pkt_out_valid (pkt_out_valid),
  .pkt_out_ready (pkt_out_ready),
  .scan_clk      (scan_clk),
  .scan_mode     (scan_mode),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

`undef PKT_OUT_READY_START
`undef ADC_TGT_START
`undef ADC_REF_START
