`timescale 1ns/1ps
// Routed delays for the design under a netlist testbench, whose instance SDF_SCOPE names
module routed_sdf;

  string sdf_file;
  string sdf_values;

  // The log is named in place, because the simulator writes none for a name held in a variable.
  initial begin
    if (!$value$plusargs("sdf_file=%s", sdf_file) || !$value$plusargs("sdf_values=%s", sdf_values)) begin
      $fatal(1, "SDF ANNOTATION FAIL: +sdf_file and +sdf_values must be given");
    end
    $sdf_annotate(sdf_file, `SDF_SCOPE, , "sdf_annotate.log", sdf_values);
  end

endmodule
