`timescale 1ns / 1ps

// Bound into every clock_gate, so that the bench can count the gates of the design
module enable_census;

  initial enables_known_tb.gates_found++;

endmodule
