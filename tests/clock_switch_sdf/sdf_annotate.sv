`timescale 1ns/1ps
// Routed delays for the design under the clock switch testbench
module clock_switch_sdf;

  string sdf_file;
  string sdf_values;

  // The log is named in place, because the simulator writes none for a name held in a variable.
  initial begin
    if (!$value$plusargs("sdf_file=%s", sdf_file) || !$value$plusargs("sdf_values=%s", sdf_values)) begin
      $display("CLOCK SWITCH CHECK FAIL: +sdf_file and +sdf_values must be given");
      $finish;
    end
    $sdf_annotate(sdf_file, clock_switch_check.dut, , "sdf_annotate.log", sdf_values);
  end

endmodule
