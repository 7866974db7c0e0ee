// Mirror, maximum tracker and parabola fit of both channels.
// Each channel keeps two mirror banks of 4h+1 slots, one per open run, fed from the write stream one
// cycle after the tracker sees it, so that a new bank is centred on the tracker slot of the run that
// just closed before its first write lands. When a run's last write enters its bank, one sequencer
// fits both channels in lockstep with one divider each: slot averages, maximum, window sums, vertex.
module peak_fit #(
  parameter int FIT_HALF_WIDTH = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            wr_valid,
  input  logic [3:0][10:0]      wr_slot,
  input  logic [3:0][1:0]       wr_count,
  input  logic [3:0]            wr_run,
  input  logic [3:0]            wr_final,
  input  logic [3:0]            wr_last,
  input  logic [3:0]            wr_first,
  input  logic [3:0][31:0]      wr_sum_tgt,
  input  logic [3:0][31:0]      wr_sum_ref,
  input  logic [3:0][16:0]      wr_points_tgt,
  input  logic [3:0][16:0]      wr_points_ref,
  input  logic [19:0]           wr_run_points,
  input  logic [1:0]            wr_run_clipped,
  input  logic                  run_abandon,

  input  logic                  run_load,
  input  logic                  run_first_after_start,
  input  logic [3:0]            act_window_log2,
  input  logic [7:0]            act_frames_m1,
  input  logic [15:0]           load_index,
  input  logic [23:0]           load_step,

  output logic                  fit_done,
  output logic [26:0]           fit_pos_tgt,
  output logic [26:0]           fit_pos_ref,
  output logic                  fit_lost_tgt,
  output logic                  fit_lost_ref,
  output logic                  fit_filled_tgt,
  output logic                  fit_filled_ref,
  output logic [15:0]           fit_run_index,
  output logic [23:0]           fit_step,
  output logic [7:0]            fit_frames_m1,
  output logic [19:0]           fit_run_points,
  output logic                  fit_clipped_tgt,
  output logic                  fit_clipped_ref,
  output logic                  fit_dropped
);

  // sizes
  localparam int H        = FIT_HALF_WIDTH;
  localparam int SPAN     = 2 * H;
  localparam int ENTRIES  = 4 * H + 1;
  localparam int INDEX_W  = $clog2(ENTRIES);

  // A slot holds at most 512 points of 16 bits, so its sum fits in 25 bits and its average
  // 16*sum/count in 21 bits with a 20-bit magnitude.
  localparam int SUM_W    = 25;
  localparam int COUNT_W  = 10;
  localparam int AVG_W    = 21;
  localparam int VALUE_W  = 17;
  localparam int QUOT_W   = 20;

  function automatic int k1_of(input int half);
    case (half)
      1: return 1;
      2: return 21;
      3: return 9;
      default: return 77;
    endcase
  endfunction

  function automatic int k2_of(input int half);
    case (half)
      1: return 2;
      3: return 2;
      default: return 10;
    endcase
  endfunction

  function automatic int coef_abs_sum(input int half);
    int total;
    int value;
    total = 0;
    for (int x = -half; x <= half; x++) begin
      value = 3 * x * x - half * (half + 1);
      total = total + ((value < 0) ? -value : value);
    end
    return total;
  endfunction

  localparam int K1       = k1_of(H);
  localparam int K2       = k2_of(H);
  localparam int K1_W     = $clog2(K1 + 1);
  localparam int K2_W     = $clog2(K2 + 1);
  localparam int S1_W     = AVG_W + $clog2(H * (H + 1) + 1);
  localparam int S2_W     = AVG_W + $clog2(coef_abs_sum(H) + 1);
  localparam int NUM_W    = S1_W + K1_W + 1;
  localparam int DEN_W    = S2_W + K2_W + 1;
  localparam int DVD_W    = (NUM_W + 16 > SUM_W + 4) ? NUM_W + 16 : SUM_W + 4;
  localparam int DVS_W    = (DEN_W > COUNT_W + 1) ? DEN_W : COUNT_W + 1;

  // largest parabola weight |3x^2 - h(h+1)|, taken one bit per cycle in the window sums
  localparam int WEIGHT_MAX = (2 * H * H - H > H * (H + 1)) ? 2 * H * H - H : H * (H + 1);
  localparam int ACC_BITS   = $clog2(WEIGHT_MAX + 1);

  // sequencer timing: a divide takes QUOT_W + 2 cycles, then capture, fill and accumulate; the
  // vertex waits for the last window sum
  localparam int TICKS     = QUOT_W + 5;
  localparam int T_CAPTURE = QUOT_W + 2;
  localparam int T_FILL    = QUOT_W + 3;
  localparam int T_ACCUM   = QUOT_W + 4;
  localparam int T_LOAD    = ACC_BITS;
  localparam int T_VERTEX  = T_LOAD + QUOT_W + 3;
  localparam int TICK_W    = $clog2((TICKS > T_VERTEX + 1) ? TICKS : T_VERTEX + 1);

  typedef struct packed {
    logic        no_history;
    logic [15:0] index;
    logic [23:0] step;
    logic [3:0]  window_log2;
    logic [7:0]  frames_m1;
  } run_info_t;

  // channel views of the stream
  logic [1:0][3:0][31:0] sum_in;
  logic [1:0][3:0][16:0] points_in;

  assign sum_in[0]    = wr_sum_tgt;
  assign sum_in[1]    = wr_sum_ref;
  assign points_in[0] = wr_points_tgt;
  assign points_in[1] = wr_points_ref;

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

  // ---------------------------------------------------------------------------------------------
  // run information queue, pushed after a run load and popped when the run's first write lands

  logic        load_delayed;
  logic        load_first_delayed;
  run_info_t   load_entry;
  run_info_t   queue_head;
  run_info_t [1:0] queue;
  logic [1:0]  queue_count;
  logic        queue_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_delayed       <= 1'b0;
      load_first_delayed <= 1'b0;
    end else begin
      load_delayed       <= run_load;
      load_first_delayed <= run_first_after_start;
    end
  end

  // the active copy holds the new run's settings from the cycle after the load
  assign load_entry = '{no_history: load_first_delayed, index: load_index, step: load_step,
                        window_log2: act_window_log2, frames_m1: act_frames_m1};

  assign queue_head = (queue_count == 2'd0) ? load_entry : queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (load_delayed && !queue_pop && (queue_count != 2'd2)) begin
      queue_count <= queue_count + 2'd1;
    end else if (!load_delayed && queue_pop && (queue_count != 2'd0)) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  // entries are only read once counted, so they need no reset
  always_ff @(posedge clk) begin
    case ({load_delayed, queue_pop})
      2'b10: begin
        if (queue_count == 2'd0) begin
          queue[0] <= load_entry;
        end else begin
          queue[1] <= load_entry;
        end
      end
      2'b01: begin
        queue[0] <= queue[1];
      end
      2'b11: begin
        if (queue_count == 2'd2) begin
          queue[0] <= queue[1];
          queue[1] <= load_entry;
        end else if (queue_count == 2'd1) begin
          queue[0] <= load_entry;
        end
      end
      default: ;
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // pack stage: the two accesses of a cycle in pulse order, and their banks

  logic [1:0]  lane_a;
  logic [1:0]  lane_b;
  logic        any_valid;
  logic        two_valid;
  logic [10:0] slot_a;
  logic [10:0] slot_b;
  logic [10:0] slot_distance;
  logic        a_precedes;
  logic [1:0]  lane_pick [2];
  logic [1:0]  pick_valid;

  // At most two lanes carry an access in one cycle. Their pulse order follows the slots, unless
  // the frame wrapped between them, which shows as a distance above two.
  always_comb begin
    lane_a = 2'd0;
    lane_b = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (wr_valid[i]) begin
        lane_a = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (wr_valid[i]) begin
        lane_b = 2'(i);
      end
    end
  end

  assign any_valid     = |wr_valid;
  assign two_valid     = any_valid && (lane_a != lane_b);
  assign slot_a        = wr_slot[lane_a];
  assign slot_b        = wr_slot[lane_b];
  assign slot_distance = (slot_a < slot_b) ? slot_b - slot_a : slot_a - slot_b;
  assign a_precedes    = (slot_a < slot_b) ^ (slot_distance > 11'd2);
  assign lane_pick[0]  = a_precedes ? lane_a : lane_b;
  assign lane_pick[1]  = a_precedes ? lane_b : lane_a;
  assign pick_valid    = {two_valid, any_valid};

  logic       first_any;
  logic       first_parity;
  logic       new_bank;
  logic       current_bank;
  logic [1:0] bank_of_parity;
  logic       run_open;
  logic       reuse_bank;
  logic [1:0] pick_bank;
  logic       last_of_new;
  logic       last_of_current;

  assign first_any    = |(wr_valid & wr_first);
  assign first_parity = |(wr_valid & wr_first & wr_run);

  // after an abandoned run, the next run takes over that run's bank and leaves the other snapshot alone
  assign new_bank = reuse_bank ? current_bank : ~current_bank;

  always_comb begin
    last_of_new     = 1'b0;
    last_of_current = 1'b0;
    for (int j = 0; j < 2; j++) begin
      if (first_any && (wr_run[lane_pick[j]] == first_parity)) begin
        pick_bank[j] = new_bank;
      end else begin
        pick_bank[j] = bank_of_parity[wr_run[lane_pick[j]]];
      end
      if (pick_valid[j] && wr_last[lane_pick[j]] && (wr_run[lane_pick[j]] == first_parity)) begin
        last_of_new = 1'b1;
      end
      if (pick_valid[j] && wr_last[lane_pick[j]] && (pick_bank[j] == current_bank)) begin
        last_of_current = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bank   <= 1'b0;
      bank_of_parity <= 2'b00;
      run_open       <= 1'b0;
      reuse_bank     <= 1'b0;
    end else begin
      if (run_abandon) begin
        reuse_bank <= run_open;
        run_open   <= 1'b0;
      end else if (first_any) begin
        current_bank                 <= new_bank;
        bank_of_parity[first_parity] <= new_bank;
        reuse_bank                   <= 1'b0;
        run_open                     <= ~last_of_new;
      end else if (last_of_current) begin
        run_open <= 1'b0;
      end
    end
  end

  // packed pair, first entry the earlier pulse
  logic [1:0]                         pair_valid;
  logic [1:0]                         pair_bank;
  logic [1:0][10:0]                   pair_slot;
  logic [1:0][1:0]                    pair_count;
  logic [1:0]                         pair_final;
  logic [1:0][1:0][SUM_W-1:0]         pair_sum;
  logic [1:0][1:0][VALUE_W-1:0]       pair_value;
  logic [1:0]                         pair_restart;
  logic                               pair_close;
  logic                               pair_close_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid      <= '0;
      pair_restart    <= '0;
      pair_close      <= 1'b0;
      pair_close_bank <= 1'b0;
    end else begin
      pair_valid      <= pick_valid;
      pair_restart[0] <= first_any && (new_bank == 1'b0);
      pair_restart[1] <= first_any && (new_bank == 1'b1);
      pair_close      <= |(wr_valid & wr_last);
      pair_close_bank <= |({pick_valid[1] && wr_last[lane_pick[1]], pick_valid[0] && wr_last[lane_pick[0]]}
                           & pick_bank);
    end
  end

  // data of the pair, used only where its valid bit is set
  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      pair_bank[j]  <= pick_bank[j];
      pair_slot[j]  <= wr_slot[lane_pick[j]];
      pair_count[j] <= wr_count[lane_pick[j]];
      pair_final[j] <= wr_final[lane_pick[j]];
      for (int ch = 0; ch < 2; ch++) begin
        pair_sum[ch][j]   <= sum_in[ch][lane_pick[j]][SUM_W-1:0];
        // access value: the point, or for two merged points their sum halved
        pair_value[ch][j] <= (wr_count[lane_pick[j]] == 2'd2) ? VALUE_W'($signed(points_in[ch][lane_pick[j]]) >>> 1)
                                                              : points_in[ch][lane_pick[j]];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // maximum tracker, one per channel and bank, on the pair

  logic [1:0][1:0][10:0]               track_slot;
  logic [1:0][1:0][VALUE_W-1:0]        track_value;
  logic [1:0][1:0]                     track_valid;

  for (genvar ch = 0; ch < 2; ch++) begin : g_track_ch
    for (genvar b = 0; b < 2; b++) begin : g_track_bank
      logic                      take_first;
      logic                      take_second;
      logic                      second_above_first;
      logic                      first_above_track;
      logic                      second_above_track;
      logic                      win_second;
      logic                      any_take;
      logic                      win_above_track;
      logic [10:0]               slot_win;
      logic signed [VALUE_W-1:0] value_win;

      assign take_first  = pair_valid[0] && pair_final[0] && (pair_bank[0] == 1'(b));
      assign take_second = pair_valid[1] && pair_final[1] && (pair_bank[1] == 1'(b));
      assign any_take    = take_first || take_second;

      // the three comparisons side by side, so the update waits for one comparator only
      assign second_above_first = $signed(pair_value[ch][1]) > $signed(pair_value[ch][0]);
      assign first_above_track  = $signed(pair_value[ch][0]) > $signed(track_value[ch][b]);
      assign second_above_track = $signed(pair_value[ch][1]) > $signed(track_value[ch][b]);

      // ties keep the earlier pulse
      assign win_second      = take_second && (!take_first || second_above_first);
      assign win_above_track = win_second ? second_above_track : first_above_track;
      assign slot_win        = win_second ? pair_slot[1] : pair_slot[0];
      assign value_win       = win_second ? $signed(pair_value[ch][1]) : $signed(pair_value[ch][0]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          track_slot[ch][b]  <= '0;
          track_value[ch][b] <= '0;
          track_valid[ch][b] <= 1'b0;
        end else if (pair_restart[b]) begin
          track_valid[ch][b] <= any_take;
          track_slot[ch][b]  <= any_take ? slot_win : 11'd0;
          track_value[ch][b] <= any_take ? value_win : '0;
        end else if (any_take && (!track_valid[ch][b] || win_above_track)) begin
          track_valid[ch][b] <= 1'b1;
          track_slot[ch][b]  <= slot_win;
          track_value[ch][b] <= value_win;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // one-cycle delay of the pair into the mirror, so that a new bank is centred on the tracker slot
  // of the run that closed in the same cycle

  logic [1:0]                  d_valid;
  logic [1:0]                  d_bank;
  logic [1:0][10:0]            d_slot;
  logic [1:0][1:0]             d_count;
  logic [1:0][1:0][SUM_W-1:0]  d_sum;
  logic [1:0]                  d_recentre;
  logic                        d_close;
  logic                        d_close_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid      <= '0;
      d_recentre   <= '0;
      d_close      <= 1'b0;
      d_close_bank <= 1'b0;
    end else begin
      d_valid      <= pair_valid;
      d_recentre   <= pair_restart;
      d_close      <= pair_close;
      d_close_bank <= pair_close_bank;
    end
  end

  always_ff @(posedge clk) begin
    d_bank  <= pair_bank;
    d_slot  <= pair_slot;
    d_count <= pair_count;
    d_sum   <= pair_sum;
  end

  // ---------------------------------------------------------------------------------------------
  // mirror banks

  logic [1:0][1:0][10:0]                      bank_centre;
  logic [1:0][3:0]                            bank_window;
  run_info_t [1:0]                            bank_info;
  logic [1:0][19:0]                           bank_points;
  logic [1:0]                                 close_clipped;
  logic [1:0][1:0][ENTRIES-1:0][SUM_W-1:0]    mirror_sum;
  logic [1:0][1:0][ENTRIES-1:0][COUNT_W-1:0]  mirror_count;

  logic [1:0][3:0]        window_now;
  logic [1:0][10:0]       mask_now;
  logic [1:0][1:0][10:0]  centre_now;

  assign queue_pop = |d_recentre;

  for (genvar b = 0; b < 2; b++) begin : g_bank_setup
    assign window_now[b] = d_recentre[b] ? queue_head.window_log2 : bank_window[b];
    assign mask_now[b]   = ~(11'h7FF << window_now[b]);

    for (genvar ch = 0; ch < 2; ch++) begin : g_centre
      // a run without an earlier tracker is centred on slot 0
      assign centre_now[ch][b] = !d_recentre[b]          ? bank_centre[ch][b]
                               : queue_head.no_history   ? 11'd0
                               : track_slot[ch][1 - b];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_centre[ch][b] <= '0;
        end else if (d_recentre[b]) begin
          bank_centre[ch][b] <= centre_now[ch][b];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_window[b] <= 4'd6;
      end else if (d_recentre[b]) begin
        bank_window[b] <= queue_head.window_log2;
      end
    end

    // record fields of the bank's run, read only after the run closed
    always_ff @(posedge clk) begin
      if (d_recentre[b]) begin
        bank_info[b] <= queue_head;
      end
      // the mapper holds the count until the next run ends, at least 25 cycles later
      if (d_close && (d_close_bank == 1'(b))) begin
        bank_points[b] <= wr_run_points;
      end
    end
  end

  // The run that closes is the one fitted next, so its clipped flags need no bank of their own.
  always_ff @(posedge clk) begin
    if (d_close) begin
      close_clipped <= wr_run_clipped;
    end
  end

  for (genvar ch = 0; ch < 2; ch++) begin : g_mirror_ch
    logic [1:0][10:0]         access_offset;
    logic [1:0]               access_hit;

    // offset of each access's slot from its bank centre, moved up by 2h so that it indexes the entry
    for (genvar j = 0; j < 2; j++) begin : g_offset
      assign access_offset[j] = (d_slot[j] - centre_now[ch][d_bank[j]] + 11'(SPAN)) & mask_now[d_bank[j]];
      assign access_hit[j]    = d_valid[j] && (access_offset[j] <= 11'(4 * H));
    end

    for (genvar b = 0; b < 2; b++) begin : g_mirror_bank
      logic [3:0]                    rot_enable;
      logic [3:0][INDEX_W-1:0]       rot_index;
      logic [3:0][SUM_W-1:0]         rot_sum;
      logic [3:0][1:0]               rot_count;
      logic [3:0][COUNT_W-1:0]       rot_total;

      // Entry e holds slot c-2h+e, so it is only ever written by an access whose slot bits [1:0]
      // equal (c-2h+e) mod 4. Sorting the two accesses by those bits once per bank saves a
      // multiplexer per entry, and each residue owns one count adder for its entries.
      for (genvar k = 0; k < 4; k++) begin : g_rotate
        logic [1:0]          residue;
        logic [1:0]          match;
        logic                source;
        logic [COUNT_W-1:0]  count_old;

        assign residue       = centre_now[ch][b][1:0] + 2'(k) - 2'(SPAN);
        assign match[0]      = access_hit[0] && (d_bank[0] == 1'(b)) && (d_slot[0][1:0] == residue);
        assign match[1]      = access_hit[1] && (d_bank[1] == 1'(b)) && (d_slot[1][1:0] == residue);
        assign source        = match[1];
        assign rot_enable[k] = |match;
        assign rot_index[k]  = access_offset[source][INDEX_W-1:0];
        assign rot_sum[k]    = d_sum[ch][source];
        assign rot_count[k]  = d_count[source];

        always_comb begin
          count_old = '0;
          for (int e = k; e < ENTRIES; e += 4) begin
            if (rot_index[k] == INDEX_W'(e)) begin
              count_old = mirror_count[ch][b][e];
            end
          end
        end

        assign rot_total[k] = (d_recentre[b] ? COUNT_W'(0) : count_old) + COUNT_W'(rot_count[k]);
      end

      // Counts are cleared when the bank is centred for its run, and nothing reads a bank
      // before that, so the entries need no reset.
      // The sum's clock runs only for the entry's write, the count's also for the clearing recentre.
      for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic               write;
        logic               count_enable;
        logic               sum_clk;
        logic               count_clk;
        logic [SUM_W-1:0]   entry_sum;
        logic [COUNT_W-1:0] entry_count;

        assign write        = rot_enable[e % 4] && (rot_index[e % 4] == INDEX_W'(e));
        assign count_enable = write || d_recentre[b];

        clock_gate u_sum_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .gated_clk   (sum_clk)
        );

        clock_gate u_count_gate (
          .clk         (clk),
          .enable      (count_enable),
          .test_enable (scan_en),
          .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
          entry_count <= write ? rot_total[e % 4] : '0;
        end

        always_ff @(posedge sum_clk) begin
          entry_sum <= rot_sum[e % 4];
        end

        assign mirror_count[ch][b][e] = entry_count;
        assign mirror_sum[ch][b][e]   = entry_sum;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // fit sequencer

  typedef enum logic [2:0] {F_IDLE, F_SCAN, F_WINDOW, F_VERTEX, F_DONE} fit_state_t;

  fit_state_t          fit_state;
  logic                fit_bank;
  logic [TICK_W-1:0]   tick;
  logic [INDEX_W:0]    step_index;
  logic                fit_busy;
  logic                fit_abandon;
  logic                fit_start;
  logic                last_step;

  // The bank of a fit still busy when the next run closes is reused by the run after that, so we
  // abandon that fit, count its record as dropped, and fit the run that just closed.
  assign fit_busy    = (fit_state == F_SCAN) || (fit_state == F_WINDOW) || (fit_state == F_VERTEX);
  assign fit_start   = d_close;
  assign fit_abandon = d_close && fit_busy;
  assign fit_dropped = fit_abandon;
  assign last_step   = (fit_state == F_SCAN) ? (step_index == (INDEX_W + 1)'(ENTRIES - 1))
                                             : (step_index == (INDEX_W + 1)'(2 * H + 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state  <= F_IDLE;
      fit_bank   <= 1'b0;
      tick       <= '0;
      step_index <= '0;
    end else if (fit_start) begin
      fit_state  <= F_SCAN;
      fit_bank   <= d_close_bank;
      tick       <= '0;
      step_index <= '0;
    end else begin
      case (fit_state)
        F_SCAN, F_WINDOW: begin
          if (tick == TICK_W'(TICKS - 1)) begin
            tick <= '0;
            if (last_step) begin
              step_index <= '0;
              fit_state  <= (fit_state == F_SCAN) ? F_WINDOW : F_VERTEX;
            end else begin
              step_index <= step_index + 1'b1;
            end
          end else begin
            tick <= tick + 1'b1;
          end
        end
        F_VERTEX: begin
          if (tick == TICK_W'(T_VERTEX)) begin
            tick      <= '0;
            fit_state <= F_DONE;
          end else begin
            tick <= tick + 1'b1;
          end
        end
        F_DONE: fit_state <= F_IDLE;
        default: fit_state <= F_IDLE;
      endcase
    end
  end

  // window offset x and parabola weight 3x^2 - h(h+1) of the slot being accumulated
  logic signed [4:0] window_x;
  logic signed [7:0] window_weight;

  assign window_x      = 5'(step_index) - 5'(H + 2);
  assign window_weight = 8'(3 * window_x * window_x) - 8'(H * (H + 1));

  logic               divide_start;
  logic               vertex_load;
  logic               vertex_finish;
  logic               accum_load;

  assign divide_start  = ((fit_state == F_SCAN) || (fit_state == F_WINDOW)) && (tick == '0)
                      || (fit_state == F_VERTEX) && (tick == TICK_W'(T_LOAD + 1));
  assign vertex_load   = (fit_state == F_VERTEX) && (tick == TICK_W'(T_LOAD));
  assign vertex_finish = (fit_state == F_VERTEX) && (tick == TICK_W'(T_VERTEX));
  assign accum_load    = (fit_state == F_WINDOW) && (tick == TICK_W'(T_ACCUM)) && (step_index >= 2);

  // S1 and S2 take x*y and w*y by shift and add, one bit of |x| and |w| per cycle after the load
  logic [2:0]           accum_x_bits;
  logic                 accum_x_negative;
  logic [ACC_BITS-1:0]  accum_w_bits;
  logic                 accum_w_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_x_bits     <= '0;
      accum_x_negative <= 1'b0;
      accum_w_bits     <= '0;
      accum_w_negative <= 1'b0;
    end else if (fit_start) begin
      accum_x_bits <= '0;
      accum_w_bits <= '0;
    end else if (accum_load) begin
      accum_x_bits     <= 3'(window_x[4] ? -window_x : window_x);
      accum_x_negative <= window_x[4];
      accum_w_bits     <= ACC_BITS'(window_weight[7] ? -window_weight : window_weight);
      accum_w_negative <= window_weight[7];
    end else begin
      accum_x_bits <= accum_x_bits >> 1;
      accum_w_bits <= accum_w_bits >> 1;
    end
  end

  logic [1:0][26:0]   pos_result;
  logic [1:0]         lost_result;
  logic [1:0]         filled_result;

  for (genvar ch = 0; ch < 2; ch++) begin : g_fit_ch
    logic signed [INDEX_W+1:0]  read_offset;
    logic                       read_inside;
    logic [INDEX_W-1:0]         read_index;
    logic [SUM_W-1:0]           read_sum;
    logic [COUNT_W-1:0]         read_count;
    logic                       read_nonempty;

    logic                       step_nonempty;
    logic                       max_valid;
    logic signed [AVG_W-1:0]    max_value;
    logic [INDEX_W-1:0]         max_index;
    logic                       max_outside;
    logic                       tracker_far;

    logic [2:0][AVG_W-1:0]        window_avg;
    logic [2:0]                   window_nonempty;
    logic signed [AVG_W-1:0]      y_value;
    logic signed [AVG_W:0]        neighbour_sum;
    logic signed [AVG_W-1:0]      fill_value;
    logic signed [S1_W-1:0]       s1;
    logic signed [S2_W-1:0]       s2;
    logic [S2_W-1:0]              accum_shift;
    logic [S1_W-1:0]              s1_term;
    logic [S2_W-1:0]              s2_term;
    logic signed [DEN_W-1:0]      s2_wide;
    logic signed [NUM_W-1:0]      vertex_num;
    logic signed [DEN_W-1:0]      vertex_den;
    logic                         s2_negative;

    logic signed [DVD_W-1:0]      divider_dividend;
    logic signed [DVS_W-1:0]      divider_divisor;
    logic                         divider_done;
    logic signed [QUOT_W:0]       divider_quotient;
    logic                         divider_overflow;
    logic signed [AVG_W-1:0]      average;

    // read address: every entry in the scan, then 2h+3 entries around the maximum
    assign read_offset = (fit_state == F_SCAN)
                       ? $signed({2'b00, step_index[INDEX_W-1:0]})
                       : $signed({2'b00, max_index}) + $signed({1'b0, step_index}) - (INDEX_W + 2)'(H + 1);
    assign read_inside = (read_offset >= 0) && (read_offset <= (INDEX_W + 2)'(ENTRIES - 1));
    assign read_index  = read_offset[INDEX_W-1:0];
    assign read_sum    = read_inside ? mirror_sum[ch][fit_bank][read_index] : '0;
    assign read_count  = read_inside ? mirror_count[ch][fit_bank][read_index] : '0;
    assign read_nonempty = (read_count != '0);
    assign max_outside   = (max_index < INDEX_W'(H)) || (max_index > INDEX_W'(3 * H));

    assign divider_dividend = (fit_state == F_VERTEX)
                            ? DVD_W'($signed({vertex_num, 16'h0000}))
                            : DVD_W'($signed({read_sum, 4'h0}));
    assign divider_divisor  = (fit_state == F_VERTEX)
                            ? DVS_W'(vertex_den)
                            : DVS_W'($signed({1'b0, read_count}));

    seq_divider #(
      .DIVIDEND_WIDTH (DVD_W),
      .DIVISOR_WIDTH  (DVS_W),
      .QUOTIENT_WIDTH (QUOT_W)
    ) u_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (divide_start),
      .dividend (divider_dividend),
      .divisor  (divider_divisor),
      .done     (divider_done),
      .quotient (divider_quotient),
      .overflow (divider_overflow)
    );

    assign average = AVG_W'(divider_quotient);
    assign s1_term = S1_W'(accum_shift) ^ {S1_W{accum_x_negative}};
    assign s2_term = accum_shift ^ {S2_W{accum_w_negative}};
    assign s2_wide = DEN_W'(s2);

    // fill of an empty slot from the mean of its hit neighbours, rounded toward zero
    assign neighbour_sum = $signed({window_avg[0][AVG_W-1], window_avg[0]})
                         + $signed({window_avg[2][AVG_W-1], window_avg[2]});
    always_comb begin
      case ({window_nonempty[2], window_nonempty[0]})
        2'b11:   fill_value = AVG_W'((neighbour_sum + $signed({{AVG_W{1'b0}}, neighbour_sum[AVG_W]})) >>> 1);
        2'b10:   fill_value = window_avg[2];
        2'b01:   fill_value = window_avg[0];
        default: fill_value = '0;
      endcase
    end

    // sequencer flags and results
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_nonempty     <= 1'b0;
        max_valid         <= 1'b0;
        max_index         <= '0;
        tracker_far       <= 1'b0;
        window_nonempty   <= '0;
        filled_result[ch] <= 1'b0;
        lost_result[ch]   <= 1'b0;
        pos_result[ch]    <= '0;
      end else if (fit_start) begin
        max_valid         <= 1'b0;
        max_index         <= INDEX_W'(SPAN);
        window_nonempty   <= '0;
        filled_result[ch] <= 1'b0;
        // the tracker of the closed bank restarts with the run after next, so judge it now
        tracker_far <= !track_valid[ch][d_close_bank]
                    || (((track_slot[ch][d_close_bank] - centre_now[ch][d_close_bank] + 11'(SPAN))
                         & mask_now[d_close_bank]) > 11'(4 * H));
      end else begin
        if (divide_start && (fit_state != F_VERTEX)) begin
          step_nonempty <= read_inside && read_nonempty;
        end

        // scan: largest average among hit slots, lowest index on ties
        if ((fit_state == F_SCAN) && (tick == TICK_W'(T_CAPTURE)) && step_nonempty) begin
          if (!max_valid || (average > max_value)) begin
            max_valid <= 1'b1;
            max_index <= step_index[INDEX_W-1:0];
          end
        end

        if ((fit_state == F_WINDOW) && (tick == TICK_W'(T_CAPTURE))) begin
          window_nonempty <= {step_nonempty, window_nonempty[2], window_nonempty[1]};
        end
        // with no slot hit there is no window around a maximum, so nothing counts as filled
        if ((fit_state == F_WINDOW) && (tick == TICK_W'(T_FILL)) && (step_index >= 2)
            && !window_nonempty[1] && max_valid) begin
          filled_result[ch] <= 1'b1;
        end

        // A maximum more than h from the centre has averages from outside the snapshot around it,
        // so its result is lost and reports the slot itself.
        if (vertex_finish) begin
          lost_result[ch] <= !max_valid || bank_info[fit_bank].no_history || tracker_far || max_outside;
          pos_result[ch]  <= max_valid ? vertex_position(bank_centre[ch][fit_bank], max_index,
                                                         vertex_offset(s2_negative && !max_outside,
                                                                       divider_overflow, vertex_num[NUM_W-1],
                                                                       divider_quotient),
                                                         bank_window[fit_bank])
                                       : 27'd0;
        end
      end
    end

    // arithmetic, every register written before it is read in a fit
    always_ff @(posedge clk) begin
      if (fit_start) begin
        s1 <= '0;
        s2 <= '0;
      end

      if ((fit_state == F_SCAN) && (tick == TICK_W'(T_CAPTURE)) && step_nonempty
          && (!max_valid || (average > max_value))) begin
        max_value <= average;
      end

      // window: three averages slide past, the middle one is used or filled
      if ((fit_state == F_WINDOW) && (tick == TICK_W'(T_CAPTURE))) begin
        window_avg <= {step_nonempty ? average : AVG_W'(0), window_avg[2], window_avg[1]};
      end
      if ((fit_state == F_WINDOW) && (tick == TICK_W'(T_FILL)) && (step_index >= 2)) begin
        y_value <= window_nonempty[1] ? window_avg[1] : fill_value;
      end
      if (accum_load) begin
        accum_shift <= S2_W'(y_value);
      end else begin
        accum_shift <= accum_shift << 1;
      end
      if (!fit_start && accum_x_bits[0]) begin
        s1 <= s1 + $signed(s1_term) + $signed(S1_W'(accum_x_negative));
      end
      if (!fit_start && accum_w_bits[0]) begin
        s2 <= s2 + $signed(s2_term) + $signed(S2_W'(accum_w_negative));
      end

      // vertex: d = trunc(-K1*S1*65536 / (K2*S2)) for S2 < 0
      if (vertex_load) begin
        vertex_num  <= s1 * $signed((K1_W + 1)'(K1));
        vertex_den  <= -s2_wide * $signed((K2_W + 1)'(K2));
        s2_negative <= s2[S2_W-1];
      end
    end

    // Averages of at most 512 points never overflow the divider. An average is done at T_CAPTURE of
    // its step; a vertex divide abandoned by a restart can still show done in the step's first cycle.
    /* verilator lint_off SYNCASYNCNET */
    property p_average_fits;
      @(posedge clk) disable iff (!rst_n)
        (check_armed && ((fit_state == F_SCAN) || (fit_state == F_WINDOW)) && (tick == TICK_W'(T_CAPTURE))
         && step_nonempty) |-> (divider_done && !divider_overflow);
    endproperty
    assert property (p_average_fits);
    /* verilator lint_on SYNCASYNCNET */
  end

  function automatic logic signed [17:0] vertex_offset(input logic s2_neg, input logic overflow,
                                                       input logic negative,
                                                       input logic signed [QUOT_W:0] quotient);
    if (!s2_neg) begin
      return 18'sd0;
    end else if (overflow) begin
      return negative ? -18'sd65536 : 18'sd65536;
    end else if (quotient > $signed((QUOT_W + 1)'(65536))) begin
      return 18'sd65536;
    end else if (quotient < -$signed((QUOT_W + 1)'(65536))) begin
      return -18'sd65536;
    end else begin
      return 18'(quotient);
    end
  endfunction

  function automatic logic [26:0] vertex_position(input logic [10:0] centre,
                                                  input logic [INDEX_W-1:0] index,
                                                  input logic signed [17:0] offset,
                                                  input logic [3:0] window_log2);
    logic [10:0] slot;
    logic [26:0] mask;
    logic [26:0] position;
    logic [4:0]  width;
    slot     = centre + 11'(index) - 11'(SPAN);
    width    = 5'(window_log2) + 5'd16;
    mask     = ~(27'h7FFFFFF << width);
    position = {slot, 16'h0000} + 27'($signed(offset));
    return position & mask;
  endfunction

  // outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_done <= 1'b0;
    end else begin
      fit_done <= vertex_finish && !fit_abandon;
    end
  end

  assign fit_pos_tgt    = pos_result[0];
  assign fit_pos_ref    = pos_result[1];
  assign fit_lost_tgt   = lost_result[0];
  assign fit_lost_ref   = lost_result[1];
  assign fit_filled_tgt = filled_result[0];
  assign fit_filled_ref = filled_result[1];
  assign fit_run_index  = bank_info[fit_bank].index;
  assign fit_step       = bank_info[fit_bank].step;
  assign fit_frames_m1  = bank_info[fit_bank].frames_m1;
  assign fit_run_points = bank_points[fit_bank];
  assign fit_clipped_tgt = close_clipped[0];
  assign fit_clipped_ref = close_clipped[1];

  // checks
  /* verilator lint_off SYNCASYNCNET */
  property p_two_lanes;
    @(posedge clk) disable iff (!rst_n) check_armed |-> $countones(wr_valid) <= 2;
  endproperty
  assert property (p_two_lanes);
  /* verilator lint_on SYNCASYNCNET */

  /* verilator lint_off SYNCASYNCNET */
  property p_queue_room;
    @(posedge clk) disable iff (!rst_n) check_armed && load_delayed && !queue_pop |-> queue_count != 2'd2;
  endproperty
  assert property (p_queue_room);
  /* verilator lint_on SYNCASYNCNET */

  /* verilator lint_off SYNCASYNCNET */
  property p_queue_filled;
    @(posedge clk) disable iff (!rst_n) check_armed && queue_pop |-> (queue_count != 2'd0) || load_delayed;
  endproperty
  assert property (p_queue_filled);
  /* verilator lint_on SYNCASYNCNET */

endmodule
