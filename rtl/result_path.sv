// Result records and the FIFO write port shared with the window dump.
// A record waits in one holding register and is written whole when no dump packet is open and the
// FIFO has room for six words, or dropped and counted. Packets take the FIFO only at boundaries.
module result_path (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               fit_done,
  input  logic [26:0]        fit_pos_tgt,
  input  logic [26:0]        fit_pos_ref,
  input  logic               fit_lost_tgt,
  input  logic               fit_lost_ref,
  input  logic               fit_filled_tgt,
  input  logic               fit_filled_ref,
  input  logic [15:0]        fit_run_index,
  input  logic [23:0]        fit_step,
  input  logic [7:0]         fit_frames_m1,
  input  logic [19:0]        fit_run_points,
  input  logic               fit_clipped_tgt,
  input  logic               fit_clipped_ref,
  input  logic               fit_dropped,
  input  logic               loop_recovery,

  input  logic               dump_valid,
  input  logic [31:0]        dump_data,
  input  logic               dump_first,
  input  logic               dump_last,
  output logic               dump_ready,

  output logic               fifo_wr_en,
  output logic [33:0]        fifo_wr_data,
  input  logic [4:0]         fifo_wr_free
);

  typedef enum logic [1:0] {P_IDLE, P_RECORD, P_DUMP} port_state_t;

  port_state_t   port_state;
  logic [2:0]    word_index;
  logic [7:0]    drop_count;

  // holding register
  logic          held;
  logic [26:0]   held_pos_tgt;
  logic [26:0]   held_pos_ref;
  logic [3:0]    held_flags;
  logic [15:0]   held_index;
  logic [23:0]   held_step;
  logic [7:0]    held_frames_m1;
  logic [19:0]   held_points;
  logic          held_recovery;
  logic [1:0]    held_clipped;

  logic          record_room;
  logic          record_begin;
  logic          record_refused;
  logic          record_end;
  logic          record_arrives;
  logic          record_collides;
  logic          dump_take;
  logic [31:0]   record_word;
  logic [27:0]   range_value;
  logic [3:0]    drop_add;
  logic [8:0]    drop_sum;

  assign record_room     = (fifo_wr_free >= 5'd6);
  assign record_begin    = (port_state == P_IDLE) && held && record_room;
  assign record_refused  = (port_state == P_IDLE) && held && !record_room;
  assign record_end      = (port_state == P_RECORD) && (word_index == 3'd5);
  assign record_arrives  = fit_done;
  assign record_collides = fit_done && held && !record_refused && !record_end;

  // the dump takes the port when no record is waiting at a boundary
  assign dump_ready = (fifo_wr_free != 5'd0)
                   && (((port_state == P_IDLE) && !held) || (port_state == P_DUMP));
  assign dump_take  = dump_valid && dump_ready;

  assign range_value = $signed({1'b0, held_pos_tgt}) - $signed({1'b0, held_pos_ref});

  always_comb begin
    case (word_index)
      3'd0:    record_word = {4'h8, held_flags, drop_count, held_index};
      3'd1:    record_word = {5'd0, held_pos_tgt};
      3'd2:    record_word = {5'd0, held_pos_ref};
      3'd3:    record_word = {{4{range_value[27]}}, range_value};
      3'd4:    record_word = {held_frames_m1, held_step};
      default: record_word = {held_recovery, 1'b0, held_clipped, 8'd0, held_points};
    endcase
  end

  always_comb begin
    if (record_begin || (port_state == P_RECORD)) begin
      fifo_wr_en   = 1'b1;
      fifo_wr_data = {(word_index == 3'd0), (word_index == 3'd5), record_word};
    end else begin
      fifo_wr_en   = dump_take;
      fifo_wr_data = {dump_first, dump_last, dump_data};
    end
  end

  // drop counter, sent and cleared with word 0
  assign drop_add = 4'(fit_dropped) + 4'(record_refused) + 4'(record_collides);
  assign drop_sum = (record_begin ? 9'd0 : {1'b0, drop_count}) + 9'(drop_add);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_sum[8] ? 8'hFF : drop_sum[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= P_IDLE;
      word_index <= '0;
    end else begin
      case (port_state)
        P_IDLE: begin
          if (record_begin) begin
            port_state <= P_RECORD;
            word_index <= 3'd1;
          end else if (dump_take && !dump_last) begin
            port_state <= P_DUMP;
          end
        end
        P_RECORD: begin
          if (record_end) begin
            port_state <= P_IDLE;
            word_index <= 3'd0;
          end else begin
            word_index <= word_index + 3'd1;
          end
        end
        P_DUMP: begin
          if (dump_take && dump_last) begin
            port_state <= P_IDLE;
          end
        end
        default: port_state <= P_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held           <= 1'b0;
      held_pos_tgt   <= '0;
      held_pos_ref   <= '0;
      held_flags     <= '0;
      held_index     <= '0;
      held_step      <= '0;
      held_frames_m1 <= '0;
      held_points    <= '0;
      held_recovery  <= 1'b0;
      held_clipped   <= '0;
    end else begin
      if (record_arrives && !record_collides) begin
        held           <= 1'b1;
        held_pos_tgt   <= fit_pos_tgt;
        held_pos_ref   <= fit_pos_ref;
        held_flags     <= {fit_lost_ref, fit_lost_tgt, fit_filled_ref, fit_filled_tgt};
        held_index     <= fit_run_index;
        held_step      <= fit_step;
        held_frames_m1 <= fit_frames_m1;
        held_points    <= fit_run_points;
        held_recovery  <= loop_recovery;
        held_clipped   <= {fit_clipped_ref, fit_clipped_tgt};
      end else if (record_refused || record_end) begin
        held <= 1'b0;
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

  // a packet is never cut: the FIFO had room for the whole record when it began
  /* verilator lint_off SYNCASYNCNET */
  property p_record_room;
    @(posedge clk) disable iff (!rst_n)
      check_armed && (port_state == P_RECORD) |-> (fifo_wr_free != '0);
  endproperty
  assert property (p_record_room);
  /* verilator lint_on SYNCASYNCNET */

endmodule
