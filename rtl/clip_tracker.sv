// Clipped flags of both channels: one for the run in progress and one for the last closed run,
// from each point's clipped bit and the mapper's pulse fields, taken pulse 0 first. The first pulse
// of a run clears the open flag whether or not it is valid, and the last pulse copies it with its
// own bit. Every flag is written before it is read, so none has a reset.
module clip_tracker (
  input  logic       clk,
  input  logic [1:0] pulse_valid,
  input  logic [1:0] pulse_first,
  input  logic [1:0] pulse_last,
  input  logic [1:0] clipped_tgt,
  input  logic [1:0] clipped_ref,
  output logic [1:0] run_clipped
);

  logic [1:0][1:0] clipped;
  logic [1:0]      open_flag;
  logic [1:0]      after0;
  logic [1:0]      after1;

  assign clipped = {clipped_ref, clipped_tgt};

  for (genvar c = 0; c < 2; c++) begin : channel

    assign after0[c] = (!pulse_first[0] && open_flag[c]) || (pulse_valid[0] && clipped[c][0]);
    assign after1[c] = (!pulse_first[1] && after0[c]) || (pulse_valid[1] && clipped[c][1]);

    always_ff @(posedge clk) begin
      open_flag[c] <= after1[c];
      if (pulse_last[1])
        run_clipped[c] <= after1[c];
      else if (pulse_last[0])
        run_clipped[c] <= after0[c];
    end

  end

endmodule
