// Free-running clocks, random converter samples and register packets, included after the ports

localparam real FAST_PERIOD = 11.111;
localparam real SLOW_PERIOD = 20.0;
localparam real SYS_PERIOD = 16.0;
localparam real SCAN_PERIOD = 40.0;
localparam int READY_TIMEOUT = 400;

// clocks
always #(FAST_PERIOD / 2.0) fr_fast_clk = ~fr_fast_clk;
always #(SLOW_PERIOD / 2.0) fr_slow_clk = ~fr_slow_clk;
always #(SYS_PERIOD / 2.0) sys_clk = ~sys_clk;
always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

// converter samples, changed away from the capture edge
always @(negedge fr_fast_clk) begin
  adc_tgt_data <= {$urandom, $urandom};
  adc_ref_data <= {$urandom, $urandom};
end

// one packet word, held until taken
task automatic send_word(input logic [31:0] data, input logic last);
  int waited;
  @(negedge sys_clk);
  pkt_in_data = data;
  pkt_in_last = last;
  pkt_in_valid = 1'b1;
  waited = 0;
  do begin
    @(posedge sys_clk);
    waited++;
  end while (pkt_in_ready !== 1'b1 && waited < READY_TIMEOUT);
  if (pkt_in_ready !== 1'b1) begin
    $error("pkt_in_ready stayed %b for %0d cycles", pkt_in_ready, waited);
  end
  @(negedge sys_clk);
  pkt_in_valid = 1'b0;
  pkt_in_last = 1'b0;
endtask

task automatic write_register(input logic [7:0] address, input logic [31:0] value);
  send_word({4'h1, 20'h0, address}, 1'b0);
  send_word(value, 1'b1);
endtask

task automatic read_register(input logic [7:0] address);
  send_word({4'h2, 20'h0, address}, 1'b1);
endtask
