// Routes each cycle's two pulses to the lanes of their slots, merging two pulses on one slot into
// one access with both points. Distinct slots of one cycle differ by 1 or 2, or straddle the
// window wrap with L >= 64, so they never share a lane and no access waits. The tags are read
// and set here, with a clear tag forced for pulses of a run that starts in this cycle, and the
// output register carries the accesses to the banks.

module slip_arbiter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [1:0]       pulse_valid,
  input  logic [1:0]       pulse_new_run,
  input  logic [1:0]       pulse_first,
  input  logic [1:0]       pulse_last,
  input  logic [1:0]       pulse_final,
  input  logic [1:0]       pulse_run,
  input  logic [10:0]      pulse_slot0,
  input  logic [10:0]      pulse_slot1,
  input  logic [1:0][15:0] point_tgt,
  input  logic [1:0][15:0] point_ref,

  output logic [3:0][8:0]  tag_row,
  input  logic [3:0]       tag_value,
  output logic [3:0]       tag_set,
  output logic             tag_clear,

  output logic [3:0]       access_valid,
  output logic [3:0][8:0]  access_row,
  output logic [3:0]       access_tag,
  output logic [3:0][1:0]  access_count,
  output logic [3:0]       access_run,
  output logic [3:0]       access_final,
  output logic [3:0]       access_last,
  output logic [3:0]       access_first,
  output logic [3:0][16:0] access_points_tgt,
  output logic [3:0][16:0] access_points_ref
);

  logic              merge;
  logic [16:0]       merged_tgt;
  logic [16:0]       merged_ref;
  logic [3:0]        take0;
  logic [3:0]        take1;
  logic [3:0]        lane_valid;
  logic [3:0]        lane_new_run;

  // merge of equal slots
  assign merge      = &pulse_valid && pulse_slot0 == pulse_slot1;
  assign merged_tgt = 17'(signed'(point_tgt[0])) + 17'(signed'(point_tgt[1]));
  assign merged_ref = 17'(signed'(point_ref[0])) + 17'(signed'(point_ref[1]));
  assign tag_clear  = |(pulse_valid & pulse_new_run);

  for (genvar g = 0; g < 4; g++) begin : lane

    assign take0[g]        = pulse_valid[0] && pulse_slot0[1:0] == 2'(g);
    assign take1[g]        = pulse_valid[1] && !merge && pulse_slot1[1:0] == 2'(g);
    assign lane_valid[g]   = take0[g] || take1[g];
    assign lane_new_run[g] = take1[g] ? pulse_new_run[1] : pulse_new_run[0];

    // tag read and set; an old run's set in the boundary cycle is dropped by the clear
    assign tag_row[g] = take1[g] ? pulse_slot1[10:2] : pulse_slot0[10:2];
    assign tag_set[g] = lane_valid[g] && (!tag_clear || lane_new_run[g]);

    // transport register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        access_valid[g] <= 1'b0;
      else
        access_valid[g] <= lane_valid[g];
    end

    always_ff @(posedge clk) begin
      access_row[g] <= tag_row[g];
      access_tag[g] <= tag_value[g] && !lane_new_run[g];
      if (take1[g]) begin
        access_count[g]      <= 2'd1;
        access_run[g]        <= pulse_run[1];
        access_final[g]      <= pulse_final[1];
        access_last[g]       <= pulse_last[1];
        access_first[g]      <= pulse_first[1];
        access_points_tgt[g] <= 17'(signed'(point_tgt[1]));
        access_points_ref[g] <= 17'(signed'(point_ref[1]));
      end else if (merge) begin
        access_count[g]      <= 2'd2;
        access_run[g]        <= pulse_run[0];
        access_final[g]      <= pulse_final[0];
        access_last[g]       <= |pulse_last;
        access_first[g]      <= |pulse_first;
        access_points_tgt[g] <= merged_tgt;
        access_points_ref[g] <= merged_ref;
      end else begin
        access_count[g]      <= 2'd1;
        access_run[g]        <= pulse_run[0];
        access_final[g]      <= pulse_final[0];
        access_last[g]       <= pulse_last[0];
        access_first[g]      <= pulse_first[0];
        access_points_tgt[g] <= 17'(signed'(point_tgt[0]));
        access_points_ref[g] <= 17'(signed'(point_ref[0]));
      end
    end

  end

  // Checks start at the first clock edge after a reset. Their two flops are read by nothing else,
  // so synthesis drops them, and the start values keep a simulation from a random state quiet
  // until a reset has acted.
  /* verilator lint_off PROCASSINIT */
  logic check_reset_seen = 1'b0;
  logic check_armed      = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_reset_seen <= 1'b1;
      check_armed      <= 1'b0;
    end else begin
      check_armed <= check_reset_seen;
    end
  end

  // lane and merge invariants
  /* verilator lint_off SYNCASYNCNET */
  lanes_apart: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed |-> !(|(take0 & take1)));
  merge_same_run: assert property (@(posedge clk) disable iff (!rst_n)
    check_armed && merge |-> pulse_run[0] == pulse_run[1]);
  /* verilator lint_on SYNCASYNCNET */

endmodule
