`timescale 1ns/1ps
// Top-level testbench of los_engine, checked against los_model_pkg
module los_engine_tb;
  import los_model_pkg::*;

  logic        fr_fast_clk = 1'b0;
  logic        fr_slow_clk = 1'b0;
  logic        sys_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sys_rst_n = 1'b0;
  logic [47:0] adc_tgt_data = '0;
  logic [47:0] adc_ref_data = '0;
  logic [31:0] pkt_in_data = '0;
  logic        pkt_in_last = 1'b0;
  logic        pkt_in_valid = 1'b0;
  wire         pkt_in_ready;
  wire  [31:0] pkt_out_data;
  wire         pkt_out_last;
  wire         pkt_out_valid;
  logic        pkt_out_ready = 1'b0;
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

  // run control
  string  test_name = "workload";
  real    fast_period = 13.333;
  real    slow_period = 20.0;
  real    sys_period = 16.0;
  real    scan_period = 40.0;
  real    input_delay = 2.0;
  longint seed = 1;
  real    watchdog_ns = 3.0e6;
  int     errors = 0;
  bit     verbose = 1'b0;
  bit     finished = 1'b0;

  // own generator, so that the stimulus does not depend on the simulator's
  longint unsigned rng = 64'h2545F4914F6CDD1D;

  function automatic longint unsigned rand64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int urange(int lo, int hi);
    return lo + int'(rand64() % longint'(hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand64() % 100) < percent;
  endfunction

  // failure
  function automatic void fail(string msg);
    if (finished) return;
    errors++;
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, msg, $realtime);
    finished = 1'b1;
    $finish;
  endfunction

  // A miss is counted and the run goes on, so that every wrong clipped flag is listed. The run
  // fails at its end.
  function automatic void miss(string msg);
    if (finished) return;
    errors++;
    $display("BENCH FAIL %s: %s at %0.3f ns", test_name, msg, $realtime);
  endfunction

  function automatic void note(string msg);
    $display("[%0.1f ns] %s", $realtime, msg);
  endfunction

  // clocks
  real fast_stretch = 0.0;
  real slow_stretch = 0.0;
  bit  fast_hold = 1'b0;
  bit  slow_hold = 1'b0;

  initial begin : fast_clock
    forever begin
      fr_fast_clk = 1'b1;
      #(fast_period / 2.0);
      fr_fast_clk = 1'b0;
      #(fast_period / 2.0 + fast_stretch);
      fast_stretch = 0.0;
      // a stopped fast comb pair holds its frame clock low
      if (fast_hold) wait (!fast_hold);
    end
  end

  initial begin : slow_clock
    #(7.1);
    forever begin
      fr_slow_clk = 1'b1;
      #(slow_period / 2.0);
      fr_slow_clk = 1'b0;
      #(slow_period / 2.0 + slow_stretch);
      slow_stretch = 0.0;
      // a stopped slow comb pair holds its frame clock low
      if (slow_hold) wait (!slow_hold);
    end
  end

  initial begin : scan_clock
    #(11.3);
    forever begin
      scan_clk = 1'b1;
      #(scan_period / 2.0);
      scan_clk = 1'b0;
      #(scan_period / 2.0);
    end
  end

  // model state
  los_candidates cands = new;
  los_candidates old_cands = null;
  los_registers  regs = new;

  // converter stimulus
  typedef enum int {DATA_RANDOM, DATA_PEAK, DATA_TRUE} data_mode_t;

  longint     core_cycle = 0;
  int         drive_mode = 0;
  bit         drive_on = 1'b1;
  data_mode_t data_mode = DATA_RANDOM;
  real        peak_tgt = 100.0;
  real        peak_ref = 60.0;
  real        peak_amp = 900.0;
  int         peak_noise = 6;
  longint     true_phase = 0;
  longint     true_step = 64'h400000;
  int         true_length = 256;
  longint     records_seen = 0;
  longint     dumps_seen = 0;
  realtime    run_start_at = 0;
  longint     run_start_serial = 0;

  function automatic real circular(real slot, real centre, int length);
    real d;
    d = slot - centre;
    while (d >= length / 2.0) d -= length;
    while (d < -length / 2.0) d += length;
    return d;
  endfunction

  function automatic int peak_sample(real slot, real centre, int length);
    real d;
    real v;
    int  s;
    d = circular(slot, centre, length);
    v = peak_amp * (1.0 - d * d / 16.0);
    if (v < 0.0) v = 0.0;
    s = int'(v) + urange(-peak_noise, peak_noise);
    if (s > 2047) s = 2047;
    if (s < -2048) s = -2048;
    return s;
  endfunction

  // forced points for the clipping checks
  typedef struct {
    longint cycle;
    int     pulse;
    bit     tgt_on;
    int     tgt_value;
    bit     ref_on;
    int     ref_value;
  } forced_point_t;

  forced_point_t forced[$];

  // While the clipping checks run, the target takes w0 = 1, w1 = 16 and no shift, and the
  // reference w0 = 1, w1 = 32 and a shift of 1.
  function automatic logic [23:0] clip_weight(int channel);
    return channel ? {12'd32, 12'd1} : {12'd16, 12'd1};
  endfunction

  // The samples are chosen for the largest sum that narrows to the value, so that the reference's
  // -32,769 rests on the shift rounding -65,537 down.
  function automatic logic [23:0] clip_samples(int channel, int value);
    int     scale;
    int     shift;
    longint sum;
    longint s0;
    longint s1;
    scale = channel ? 32 : 16;
    shift = channel ? 1 : 0;
    sum = (longint'(value) <<< shift) + (1 << shift) - 1;
    s1 = (sum - wrap_mod(sum, scale)) / scale;
    if (s1 > 2047) s1 = 2047;
    if (s1 < -2048) s1 = -2048;
    s0 = sum - scale * s1;
    if (s0 > 2047 || s0 < -2048 || gate_value(int'(s0), int'(s1), clip_weight(channel), 4'(shift)) != value)
      fail($sformatf("testbench cannot force point %0d on channel %0d", value, channel));
    return {12'(s1), 12'(s0)};
  endfunction

  function automatic void force_point(longint cycle, int pulse, bit tgt_on, int tgt_value, bit ref_on, int ref_value);
    forced.push_back('{cycle: cycle, pulse: pulse, tgt_on: tgt_on, tgt_value: tgt_value, ref_on: ref_on,
                       ref_value: ref_value});
  endfunction

  function automatic void make_data(output logic [47:0] tgt_bus, output logic [47:0] ref_bus);
    case (data_mode)
      DATA_RANDOM: begin
        tgt_bus = 48'(rand64());
        ref_bus = 48'(rand64());
      end
      default: begin
        los_core_model c;
        int length;
        c = cands.cands[0];
        for (int q = 0; q < 2; q++) begin
          real slot;
          if (data_mode == DATA_TRUE) begin
            length = true_length;
            slot = real'(true_phase % (longint'(length) << 22)) / 4194304.0;
            true_phase += true_step;
          end else begin
            length = 1 << c.act.window_log2;
            slot = (c.running && !c.waiting) ? real'(c.next_slot(q)) : 0.0;
          end
          for (int k = 0; k < 2; k++) begin
            tgt_bus[24*q + 12*k +: 12] = 12'(peak_sample(slot, peak_tgt, length));
            ref_bus[24*q + 12*k +: 12] = 12'(peak_sample(slot, peak_ref, length));
          end
        end
      end
    endcase
    foreach (forced[i]) if (forced[i].cycle == core_cycle) begin
      int q;
      q = forced[i].pulse;
      if (forced[i].tgt_on) tgt_bus[24*q +: 24] = clip_samples(0, forced[i].tgt_value);
      if (forced[i].ref_on) ref_bus[24*q +: 24] = clip_samples(1, forced[i].ref_value);
    end
  endfunction

  // received packets waiting for the model
  typedef struct {
    record_t words;
    bit      lenient;
    longint  arrival;
  } dut_record_t;

  dut_record_t  dut_records[$];
  bit           lenient_drop = 1'b0;
  bit           drops_allowed = 1'b0;
  int           max_dropped = 0;
  longint       fig_points[$];
  longint       fig_first[$];
  longint       fig_epoch[$];
  int           fig_index[$];
  record_t      matched_records[$];
  record_meta_t matched_metas[$];

  function automatic string record_text(record_t r);
    return $sformatf("%h %h %h %h %h %h", r[0], r[1], r[2], r[3], r[4], r[5]);
  endfunction

  function automatic void resolve_records();
    while (dut_records.size() > 0) begin
      record_meta_t meta;
      string        why;
      string        clip_why;
      match_t       m;
      dut_record_t  d;
      d = dut_records[0];
      m = MATCH_NO;
      clip_why = "";
      if (old_cands != null && $realtime > abort_until) old_cands = null;
      if (old_cands != null) begin
        m = old_cands.match_record(d.words, d.lenient, 1'b1, meta, why);
        if (m == MATCH_YES) clip_why = old_cands.clip_why;
        else m = MATCH_NO;
      end
      if (m != MATCH_YES) begin
        m = cands.match_record(d.words, d.lenient, drops_allowed || d.lenient, meta, why);
        clip_why = cands.clip_why;
      end
      if (m == MATCH_LATER) begin
        if (core_cycle - d.arrival > 40000) fail($sformatf("record %s never explained by the model", record_text(d.words)));
        return;
      end
      if (m == MATCH_NO) begin
        fail($sformatf("record %s: %s", record_text(d.words), why));
        return;
      end
      void'(dut_records.pop_front());
      records_seen++;
      if (clip_why != "") miss($sformatf("record %s: %s", record_text(d.words), clip_why));
      if (verbose) note($sformatf("record %s matched (%0d candidates, run 0 at %0d cycles after its command)",
                                  record_text(d.words), cands.cands.size(), meta.start_offset));
      if (verbose) note(cands.matched_detail);
      if (verbose && cands.cands.size() == 2) begin
        note(cands.cands[0].summary());
        note(cands.cands[1].summary());
      end
      if (int'(d.words[0][23:16]) > max_dropped) max_dropped = d.words[0][23:16];
      fig_points.push_back(d.words[5][19:0]);
      fig_first.push_back(meta.first_pulse);
      fig_epoch.push_back(meta.epoch);
      fig_index.push_back(d.words[0][15:0]);
      matched_records.push_back(d.words);
      matched_metas.push_back(meta);
      if (d.lenient) lenient_drop = 1'b0;
    end
  endfunction

  // one core cycle: converter data and the model
  function automatic void drive_cycle();
    logic [47:0] tgt_bus;
    logic [47:0] ref_bus;
    core_cycle++;
    make_data(tgt_bus, ref_bus);
    adc_tgt_data = tgt_bus;
    adc_ref_data = ref_bus;
    if (!cands.cycle(core_cycle, tgt_bus, ref_bus))
      fail($sformatf("model keeps %0d candidates, alignment is lost", cands.cands.size()));
    if (cands.cands.size() == 1 && cands.cands[0].run_serial != run_start_serial) begin
      run_start_serial = cands.cands[0].run_serial;
      run_start_at = $realtime;
    end
    resolve_records();
    if (verbose && core_cycle % 2000 == 0) note($sformatf("cycle %0d: %0d candidates", core_cycle, cands.cands.size()));
  endfunction

  always @(posedge fr_fast_clk) begin
    if (drive_on && drive_mode == 0) begin
      #(input_delay);
      drive_cycle();
    end
  end

  always @(posedge fr_slow_clk) begin
    if (drive_on && drive_mode == 1) begin
      #(input_delay);
      drive_cycle();
    end
  end

  // packet host
  typedef enum int {PK_WRITE, PK_READ, PK_COMMAND, PK_BAD, PK_RAW} packet_kind_t;

  typedef struct {
    packet_kind_t kind;
    int           addr;
    logic [31:0]  data;
    bit           refused;
    logic [31:0]  check_mask;
    logic [31:0]  check_value;
    bit           either;
    logic [31:0]  other_value;
    string        what;
  } tx_packet_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
    int          gap;
  } tx_word_t;

  typedef struct {
    int          addr;
    logic [31:0] value;
    logic [31:0] mask;
    bit          either;
    logic [31:0] other_value;
    string       what;
  } read_expect_t;

  tx_word_t     tx_words[$];
  tx_packet_t   tx_packets[$];
  int           tx_words_sent = 0;
  int           tx_gap_left = 0;
  longint       tx_done = 0;
  longint       tx_pushed = 0;
  int           in_gap_percent = 0;
  int           out_ready_percent = 100;
  read_expect_t reads[$];
  logic [31:0]  last_read = '0;
  longint       reads_done = 0;
  int           eff_mode = 0;
  // windows, in core cycles after the command's last word, in which run 0 may take its first pulse
  int           start_first = 0;
  int           start_last = 80;
  int           select_first = 16;
  int           select_last = 100;
  bit           host_ready = 1'b0;

  logic [31:0]  rx_packet[$];
  int           rx_length = 0;
  realtime      abort_until = 0;
  realtime      core_release = 0;
  realtime      sys_release = 0;
  int           core_low_edges = 0;
  int           sys_low_edges = 0;
  bit           core_ready_check = 1'b0;
  int           aborts_seen = 0;
  bit           rx_quiet = 1'b0;
  longint       sys_edges = 0;
  longint       read_edge = 0;
  longint       bad_edge = 0;
  longint       read_after_bad = 0;
  longint       bad_after_read = 0;
  realtime      header_at[int];

  // the host holds pkt_out_ready low from the first word of a chosen packet until stall_kind is cleared
  logic [3:0]   stall_kind = 4'h0;
  int           stall_run = -1;
  bit           stalled = 1'b0;

  // a packet whose last word was accepted
  function automatic void packet_accepted(tx_packet_t p);
    read_expect_t e;
    case (p.kind)
      PK_WRITE: begin
        bit taken;
        taken = regs.write(p.addr, p.data);
        if (taken == p.refused) fail($sformatf("testbench expects write %h to %h refused=%0d", p.data, p.addr, p.refused));
        if (taken) cands.write(p.addr, p.data & los_registers::field_mask(p.addr), core_cycle);
      end
      PK_COMMAND: begin
        if (p.refused) regs.refused = 1'b1;
        else begin
          case (p.data)
            CMD_START: cands.start(core_cycle, start_first, start_last);
            CMD_STOP: cands.stop(core_cycle);
            CMD_DUMP_TGT: cands.dump(0);
            CMD_DUMP_REF: cands.dump(1);
            CMD_SELECT_FAST, CMD_SELECT_SLOW: begin
              int m;
              m = p.data == CMD_SELECT_SLOW;
              if (m != eff_mode) begin
                if (verbose) note($sformatf("select %0d at cycle %0d with %0d candidates", m, core_cycle, cands.cands.size()));
                cands.select(m, core_cycle, select_first, select_last);
                eff_mode = m;
                drive_mode = m;
              end
            end
            default: fail("testbench sends an unknown command as accepted");
          endcase
        end
      end
      PK_READ: begin
        e.addr = p.addr;
        e.mask = '1;
        e.either = p.either;
        e.other_value = p.other_value;
        e.what = p.what;
        read_after_bad = sys_edges - bad_edge;
        read_edge = sys_edges;
        if (p.addr == REG_STATUS) begin
          e.value = regs.read_status() | 32'h10 | (p.check_value & p.check_mask);
          e.mask = 32'h0100FF10 | p.check_mask;
        end else begin
          e.value = regs.read(p.addr);
          if (p.check_mask != 0) e.mask = p.check_mask;
        end
        reads.push_back(e);
      end
      PK_BAD: begin
        regs.bad_packet();
        bad_after_read = sys_edges - read_edge;
        bad_edge = sys_edges;
      end
      default: ;
    endcase
  endfunction

  function automatic void dump_received(logic [31:0] words[$]);
    int     values[$];
    string  why;
    match_t m;
    for (int i = 1; i < words.size(); i++) values.push_back(int'(words[i]));
    m = MATCH_NO;
    if (old_cands != null && $realtime > abort_until) old_cands = null;
    if (old_cands != null) m = old_cands.match_dump(words[0][27], words[0][15:0], values, why);
    if (m != MATCH_YES) m = cands.match_dump(words[0][27], words[0][15:0], values, why);
    if (m != MATCH_YES) fail($sformatf("dump of channel %0d: %s", words[0][27], why));
    dumps_seen++;
  endfunction

  function automatic void packet_received(logic [31:0] words[$]);
    case (words[0][31:28])
      PKT_RECORD: begin
        dut_record_t d;
        for (int i = 0; i < 6; i++) d.words[i] = words[i];
        d.lenient = lenient_drop;
        d.arrival = core_cycle;
        dut_records.push_back(d);
        resolve_records();
      end
      PKT_RESP: begin
        read_expect_t e;
        if (reads.size() == 0) begin
          fail($sformatf("read response %h %h without a read", words[0], words[1]));
          return;
        end
        e = reads.pop_front();
        last_read = words[1];
        reads_done++;
        if (words[0][27:0] != 28'(e.addr))
          fail($sformatf("read response for address %h, expected %h", words[0][27:0], e.addr));
        else if ((words[1] & e.mask) != (e.value & e.mask) && !(e.either && words[1] == e.other_value)) begin
          string text;
          text = $sformatf("read of %h gave %h, expected %h (mask %h)", e.addr, words[1], e.value, e.mask);
          if (e.what != "") text = {e.what, ": ", text};
          // a wrong count or refused flag in STATUS is listed and the run goes on
          if (e.addr == REG_STATUS && ((words[1] ^ e.value) & e.mask & ~32'h0100FF00) == 0) miss(text);
          else fail(text);
        end
      end
      PKT_DUMP: dump_received(words);
      default: fail($sformatf("unknown packet header %h", words[0]));
    endcase
  endfunction

  function automatic void word_received(logic [31:0] data, bit last);
    if (rx_quiet) begin
      fail($sformatf("output word %h while the port should be quiet", data));
      return;
    end
    if (data == ABORT_WORD && last) begin
      if ($realtime > abort_until) fail("abort word without a core reset");
      rx_packet.delete();
      aborts_seen++;
      return;
    end
    if (rx_packet.size() == 0) begin
      case (data[31:28])
        PKT_RECORD: begin
          rx_length = 6;
          header_at[int'(data[15:0])] = $realtime;
        end
        PKT_RESP: rx_length = 2;
        PKT_DUMP: begin
          rx_length = data[15:0] + 1;
          if (!(data[15:0] inside {16'd64, 16'd128, 16'd256, 16'd512, 16'd1024, 16'd2048}) || data[26:16] != 0)
            fail($sformatf("dump header %h", data));
        end
        default: begin
          fail($sformatf("packet starts with %h", data));
          return;
        end
      endcase
    end
    rx_packet.push_back(data);
    if (rx_packet.size() == rx_length) begin
      if (!last) fail($sformatf("packet %h has no last flag on word %0d", rx_packet[0], rx_length - 1));
      packet_received(rx_packet);
      rx_packet.delete();
    end else if (last) begin
      fail($sformatf("packet %h ends after %0d of %0d words", rx_packet[0], rx_packet.size(), rx_length));
      rx_packet.delete();
    end
  endfunction

  // just previous each sys_clk rising edge: what the design sees at that edge
  function automatic void sys_sample();
    realtime now;
    now = $realtime;
    sys_edges++;

    // A reset pin reaches the sys side at the second or third sys_clk edge after it falls, and
    // pkt_in_ready falls at that edge, so ready is judged from the fourth edge on.
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    sys_low_edges = sys_rst_n ? 0 : sys_low_edges + 1;
    if ((core_low_edges > 3 || sys_low_edges > 3) && pkt_in_ready === 1'b1) fail("pkt_in_ready high during a reset");
    if (sys_rst_n && now - sys_release < sys_period && now > sys_release && pkt_in_ready === 1'b1)
      fail("pkt_in_ready high in the first cycle after sys_rst_n");
    if (core_ready_check && core_rst_n && pkt_in_ready === 1'b1) begin
      if (fast_hold) fail("pkt_in_ready high after a core reset while fr_fast_clk is held");
      if (now - core_release < 7.0 * fast_period)
        fail($sformatf("pkt_in_ready high %0.1f ns after core_rst_n, previous the core is ready", now - core_release));
      core_ready_check = 1'b0;
    end
    if (!host_ready) return;
    if (pkt_in_valid && pkt_in_ready === 1'b1 && sys_rst_n) begin
      tx_word_t w;
      w = tx_words.pop_front();
      tx_words_sent++;
      if (w.last) begin
        tx_words_sent = 0;
        packet_accepted(tx_packets.pop_front());
        tx_done++;
      end
    end
    if (pkt_out_valid === 1'b1 && pkt_out_ready && sys_rst_n) word_received(pkt_out_data, pkt_out_last);
  endfunction

  // just after each sys_clk rising edge: new inputs
  bit tx_showing = 1'b0;

  function automatic void sys_drive(bit accepted);
    if (accepted || !tx_showing) begin
      tx_showing = 1'b0;
      pkt_in_valid = 1'b0;
      if (tx_words.size() > 0) begin
        if (tx_gap_left > 0) tx_gap_left--;
        else begin
          pkt_in_valid = 1'b1;
          pkt_in_data = tx_words[0].data;
          pkt_in_last = tx_words[0].last;
          tx_showing = 1'b1;
        end
      end
    end
    if (!sys_rst_n) begin
      pkt_out_ready = 1'b0;
    end else if (stall_kind != 0 && (stalled || (pkt_out_valid === 1'b1 && rx_packet.size() == 0 &&
                                                 pkt_out_data[31:28] == stall_kind &&
                                                 (stall_run < 0 || int'(pkt_out_data[15:0]) == stall_run)))) begin
      stalled = 1'b1;
      pkt_out_ready = 1'b0;
    end else begin
      pkt_out_ready = chance(out_ready_percent);
    end
  endfunction

  bit accepted_flag = 1'b0;
  bit garbage = 1'b0;

  function automatic void sample_and_mark();
    bit take;
    take = host_ready && pkt_in_valid && pkt_in_ready === 1'b1 && sys_rst_n;
    sys_sample();
    if (take) begin
      accepted_flag = 1'b1;
      tx_gap_left = 0;
      if (tx_words.size() > 0) tx_gap_left = chance(in_gap_percent) ? urange(1, 4) : tx_words[0].gap;
    end
  endfunction

  initial begin : system_clock
    #(3.3);
    forever begin
      sys_clk = 1'b1;
      #(1.0);
      if (garbage) begin
        pkt_in_valid = chance(50);
        pkt_in_last = chance(50);
        pkt_in_data = 32'(rand64());
        pkt_out_ready = chance(50);
      end else begin
        sys_drive(accepted_flag);
      end
      accepted_flag = 1'b0;
      #(sys_period / 2.0 - 1.0);
      sys_clk = 1'b0;
      #(sys_period / 2.0 - 0.5);
      sample_and_mark();
      #(0.5);
    end
  end

  // host commands
  task automatic push_packet(tx_packet_t p, tx_word_t words[$]);
    foreach (words[i]) tx_words.push_back(words[i]);
    tx_packets.push_back(p);
    tx_pushed++;
  endtask

  task automatic wait_sent();
    int guard;
    guard = 0;
    while (tx_done < tx_pushed) begin
      @(posedge sys_clk);
      guard++;
      if (guard > 200000) fail("input packet never accepted");
    end
  endtask

  function automatic tx_packet_t packet(packet_kind_t kind, int addr, logic [31:0] data);
    tx_packet_t p;
    p.kind = kind;
    p.addr = addr;
    p.data = data;
    p.refused = 1'b0;
    p.check_mask = '0;
    p.check_value = '0;
    p.either = 1'b0;
    p.other_value = '0;
    p.what = "";
    return p;
  endfunction

  function automatic tx_word_t word(logic [31:0] data, bit last, int gap = 0);
    tx_word_t w;
    w.data = data;
    w.last = last;
    w.gap = gap;
    return w;
  endfunction

  task automatic write_reg(int addr, logic [31:0] data, bit refused = 1'b0, bit wait_done = 1'b1);
    tx_packet_t p;
    tx_word_t   w[$];
    p = packet(addr == REG_COMMAND ? PK_COMMAND : PK_WRITE, addr, data);
    p.refused = refused;
    w.push_back(word({PKT_WRITE, 20'h0, 8'(addr)}, 1'b0));
    w.push_back(word(data, 1'b1));
    push_packet(p, w);
    if (wait_done) wait_sent();
  endtask

  task automatic command(int value, bit refused = 1'b0);
    write_reg(REG_COMMAND, value, refused);
  endtask

  task automatic read_reg(int addr, logic [31:0] check_mask = '0, logic [31:0] check_value = '0, string what = "");
    tx_packet_t p;
    tx_word_t   w[$];
    p = packet(PK_READ, addr, 0);
    p.check_mask = check_mask;
    p.check_value = check_value;
    p.what = what;
    w.push_back(word({PKT_READ, 20'h0, 8'(addr)}, 1'b1));
    push_packet(p, w);
    wait_sent();
  endtask

  task automatic read_either(int addr, logic [31:0] first, logic [31:0] second);
    tx_packet_t p;
    tx_word_t   w[$];
    p = packet(PK_READ, addr, 0);
    p.check_mask = '1;
    p.either = 1'b1;
    p.other_value = second;
    w.push_back(word({PKT_READ, 20'h0, 8'(addr)}, 1'b1));
    push_packet(p, w);
    wait_sent();
    reads[$].value = first;
  endtask

  task automatic bad_packet(logic [31:0] words[$], int gap = 0, bit wait_done = 1'b1);
    tx_packet_t p;
    tx_word_t   w[$];
    p = packet(PK_BAD, 0, 0);
    foreach (words[i]) w.push_back(word(words[i], i == words.size() - 1, gap));
    push_packet(p, w);
    if (wait_done) wait_sent();
  endtask

  task automatic wait_reads();
    int guard;
    guard = 0;
    while (reads.size() > 0) begin
      @(posedge sys_clk);
      guard++;
      if (guard > 100000) fail("read response never arrived");
    end
  endtask

  task automatic wait_core(longint n);
    longint goal;
    goal = core_cycle + n;
    while (core_cycle < goal) @(posedge sys_clk);
  endtask

  task automatic wait_sys(int n);
    repeat (n) @(posedge sys_clk);
  endtask

  task automatic wait_records(longint n, longint limit = 60000);
    longint goal;
    longint start;
    goal = records_seen + n;
    start = core_cycle;
    while (records_seen < goal) begin
      @(posedge sys_clk);
      if (core_cycle - start > limit) fail($sformatf("waited %0d cycles for %0d records", limit, n));
    end
  endtask

  task automatic wait_run_start(int n = 1);
    longint goal;
    longint start;
    goal = cands.cands[0].run_serial + n;
    start = core_cycle;
    while (cands.cands[0].run_serial < goal) begin
      @(posedge sys_clk);
      if (core_cycle - start > 60000) fail("no run start");
    end
  endtask

  // STATUS: bit 0 running, 1 mode, 2 switch, 3 dump, 4 ready
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int limit = 2000);
    int tries;
    tries = 0;
    forever begin
      read_reg(REG_STATUS);
      wait_reads();
      if ((last_read & mask) == (value & mask)) break;
      tries++;
      if (tries > limit) begin
        fail($sformatf("STATUS stays %h, waiting for %h under %h", last_read, value, mask));
        break;
      end
      wait_sys(20);
    end
  endtask

  task automatic wait_stopped();
    poll_status(32'h0000001F, {27'b0, 1'b1, 2'b0, 1'(eff_mode), 1'b0});
  endtask

  // every expected record has arrived
  task automatic drain_records(int limit = 20000);
    longint start;
    string  why;
    bit     done;
    start = core_cycle;
    forever begin
      done = dut_records.size() == 0;
      foreach (cands.cands[i]) if (cands.cands[i].records.size() > 0) done = 1'b0;
      if (done || core_cycle - start > limit) break;
      @(posedge sys_clk);
    end
    resolve_records();
    if (!cands.settle(why)) fail(why);
  endtask

  task automatic wait_dumps(longint n);
    longint goal;
    longint start;
    goal = dumps_seen + n;
    start = core_cycle;
    while (dumps_seen < goal) begin
      @(posedge sys_clk);
      if (core_cycle - start > 200000) fail("dump never arrived");
    end
  endtask

  task automatic stop_and_dump(bit tgt = 1'b1, bit refr = 1'b1);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    if (tgt) begin
      command(CMD_DUMP_TGT);
      wait_dumps(1);
      wait_stopped();
    end
    if (refr) begin
      command(CMD_DUMP_REF);
      wait_dumps(1);
      wait_stopped();
    end
  endtask

  task automatic select_mode(int m);
    command(m ? CMD_SELECT_SLOW : CMD_SELECT_FAST);
    poll_status(32'h00000016, {27'b0, 1'b1, 1'b0, 1'b0, 1'(m), 1'b0});
  endtask

  // A mode switch while running must not land near a run boundary, and every completed run must
  // have been matched first: otherwise each possible start of the new run multiplies the candidates.
  task automatic wait_clear_of_boundary(int margin);
    bit pending;
    longint start;
    start = core_cycle;
    do begin
      pending = 1'b0;
      foreach (cands.cands[i]) begin
        if (cands.cands[i].records.size() > 0) pending = 1'b1;
        if (cands.cands.size() > 1 && cands.cands[i].run_index > 0 && core_cycle - start < 4000) pending = 1'b1;
      end
      if (pending || cands.cycles_to_boundary(margin + 1) <= margin) wait_core(8);
    end while (pending || cands.cycles_to_boundary(margin + 1) <= margin);
  endtask

  task automatic configure(int window_log2, int frames, logic [23:0] step_fast, logic [23:0] step_slow);
    write_reg(REG_WINDOW, window_log2);
    write_reg(REG_FRAMES, frames - 1);
    write_reg(REG_STEP_FAST, step_fast);
    write_reg(REG_STEP_SLOW, step_slow);
  endtask

  function automatic logic [31:0] weights(int w0, int w1);
    return {4'b0, 12'(w1), 4'b0, 12'(w0)};
  endfunction

  // resets
  task automatic core_reset(real length, bit check_ready = 1'b1);
    core_rst_n = 1'b0;
    abort_until = $realtime + length + 5000.0;
    old_cands = cands;
    cands = new;
    regs.reset();
    eff_mode = 0;
    drive_mode = 0;
    dut_records.delete();
    #(length);
    core_rst_n = 1'b1;
    core_release = $realtime;
    core_ready_check = check_ready;
  endtask

  // The core cannot leave its reset while fr_fast_clk is stopped, so the ready check counts
  // from the first rising edge after the clock comes back.
  task automatic core_reset_held(real length, int held_cycles);
    fast_hold = 1'b1;
    core_reset(length);
    wait_sys(held_cycles);
    #(0.1 * urange(0, 159));
    fast_hold = 1'b0;
    wait (fr_fast_clk);
    core_release = $realtime;
  endtask

  task automatic sys_reset(real length);
    sys_rst_n = 1'b0;
    host_partial_drop();
    rx_packet.delete();
    reads.delete();
    lenient_drop = 1'b1;
    #(length);
    sys_rst_n = 1'b1;
    sys_release = $realtime;
  endtask

  // a packet cut by sys_rst_n is not continued
  function automatic void host_partial_drop();
    if (tx_words_sent > 0) begin
      while (tx_words.size() > 0 && !tx_words[0].last) void'(tx_words.pop_front());
      if (tx_words.size() > 0) void'(tx_words.pop_front());
      void'(tx_packets.pop_front());
      tx_done++;
      tx_words_sent = 0;
      tx_showing = 1'b0;
      pkt_in_valid = 1'b0;
    end
  endfunction

  task automatic wait_ready(int limit = 1000);
    int guard;
    guard = 0;
    while (pkt_in_ready !== 1'b1) begin
      @(posedge sys_clk);
      guard++;
      if (guard > limit) begin
        fail("pkt_in_ready never rises");
        break;
      end
    end
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    #(300.0);
    core_rst_n = 1'b1;
    core_release = $realtime;
    #(5.0);
    sys_rst_n = 1'b1;
    sys_release = $realtime;
    host_ready = 1'b1;
    wait_ready();
    read_reg(REG_ID);
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    wait_reads();
  endtask

  // throughput over consecutive complete runs of one epoch that start on a cycle boundary
  function automatic void report_throughput(longint epoch);
    int     first;
    int     last;
    longint points;
    real    figure;
    first = -1;
    last = -1;
    foreach (fig_epoch[i]) begin
      if (fig_epoch[i] != epoch) continue;
      if (first < 0 && fig_first[i] % 2 == 0) first = i;
      if (first >= 0 && i + 1 < fig_epoch.size() && fig_epoch[i+1] == epoch && fig_index[i+1] == fig_index[i] + 1 &&
          fig_first[i+1] % 2 == 0)
        last = i;
    end
    if (first < 0 || last < first) begin
      fail("no interval of complete runs for the throughput figure");
      return;
    end
    points = 0;
    for (int i = first; i <= last; i++) begin
      if (i > first && fig_index[i] != fig_index[i-1] + 1) begin
        fail("runs of the throughput interval are not consecutive");
        return;
      end
      points += fig_points[i];
    end
    figure = real'(points) / (real'(fig_first[last+1] - fig_first[first]) / 2.0);
    note($sformatf("throughput over runs %0d to %0d: %0d points in %0d cycles", fig_index[first], fig_index[last], points,
                   (fig_first[last+1] - fig_first[first]) / 2));
    $display("FIGURE points_per_cycle %0.3f", figure);
    if (points != fig_first[last+1] - fig_first[first]) fail("points taken differ from the pulses of the interval");
  endfunction

  // model checks against hand-worked cases
  function automatic void expect_int(string what, longint got, longint want);
    if (got != want) fail($sformatf("model self-check %s: %0d, expected %0d", what, got, want));
  endfunction

  function automatic void model_selftest();
    longint          sums[];
    int              counts[];
    fit_result_t     r;
    los_core_model   m;
    logic [47:0]     bus;
    los_registers    status_regs;

    // point arithmetic
    expect_int("positive saturation", gate_point(2047, 2047, {12'h7FF, 12'h7FF}, 0), 32767);
    expect_int("largest product", gate_point(-2048, -2048, {12'h800, 12'h800}, 0), 32767);
    expect_int("negative saturation", gate_point(-2048, -2048, {12'h7FF, 12'h7FF}, 0), -32768);
    expect_int("shift 15", gate_point(2047, 2047, {12'h7FF, 12'h7FF}, 15), 255);
    expect_int("shift rounds down", gate_point(-2048, -2048, {12'h7FF, 12'h7FF}, 15), -256);
    expect_int("reset weights", gate_point(5, -3, {12'h100, 12'h100}, 8), 2);
    expect_int("odd shift", gate_point(1, 0, {12'h000, 12'h003}, 1), 1);
    expect_int("negative odd shift", gate_point(-1, 0, {12'h000, 12'h003}, 1), -2);
    bus = 48'h0;
    bus[23:12] = 12'h800;
    bus[47:36] = 12'h7FF;
    expect_int("sample 1", sample_of(bus, 1), -2048);
    expect_int("sample 3", sample_of(bus, 3), 2047);
    expect_int("sum saturation", sat32(64'sd2147483647 + 5), 2147483647);
    expect_int("sum saturation low", sat32(-64'sd2147483648 - 1), -64'sd2147483648);
    expect_int("32,767 not clipped", gate_clipped(15, 2047, {12'd16, 12'd1}, 0), 0);
    expect_int("32,768 clipped", gate_clipped(16, 2047, {12'd16, 12'd1}, 0), 1);
    expect_int("-32,768 not clipped", gate_clipped(1, -2048, {12'd32, 12'd1}, 1), 0);
    expect_int("-32,769 clipped after the shift", gate_clipped(-1, -2048, {12'd32, 12'd1}, 1), 1);
    expect_int("largest product clipped", gate_clipped(-2048, -2048, {12'h800, 12'h800}, 8), 1);

    // vertex with h = 1: averages 160, 320, 240 give +1/6 slot
    sums = new[5];
    counts = new[5];
    sums = '{0, 10, 20, 15, 0};
    counts = '{0, 1, 1, 1, 0};
    r = fit_snapshot(1, sums, counts);
    expect_int("h1 maximum", r.m, 0);
    expect_int("h1 vertex", r.d, 10922);
    expect_int("h1 filled", r.filled, 0);

    // h = 3 on an exact parabola with its vertex at +0.5 and a tie at 0 and +1
    sums = new[13];
    counts = new[13];
    sums = '{0, 0, 0, 951, 975, 991, 999, 999, 991, 975, 0, 0, 0};
    foreach (counts[i]) counts[i] = 16;
    r = fit_snapshot(3, sums, counts);
    expect_int("h3 tie", r.m, 0);
    expect_int("h3 vertex", r.d, 32768);

    // a never-hit slot takes its neighbours' mean
    counts[5] = 0;
    r = fit_snapshot(3, sums, counts);
    expect_int("filled flag", r.filled, 1);
    expect_int("filled vertex", r.d, 35195);
    counts[6] = 0;
    counts[5] = 16;
    r = fit_snapshot(3, sums, counts);
    expect_int("maximum moves", r.m, 1);

    // a maximum beyond h reports its slot, with the slot outside the snapshot filled
    sums = new[5];
    counts = new[5];
    sums = '{0, 10, 20, 30, 45};
    counts = '{1, 1, 1, 1, 1};
    r = fit_snapshot(1, sums, counts);
    expect_int("maximum beyond h", r.m, 2);
    expect_int("no vertex beyond h", r.d, 0);
    expect_int("outside slot filled", r.filled, 1);

    // a short run: 64 slots, one frame, step 1.25 takes 52 pulses
    m = new;
    config_write(m.pend, REG_WINDOW, 6);
    config_write(m.pend, REG_FRAMES, 0);
    config_write(m.pend, REG_STEP_FAST, 32'h500000);
    m.accept_start(0, 0, 0);
    m.start_run0();
    repeat (60) m.take_cycle('0, '0);
    expect_int("run length", m.records[0][5][19:0], 52);
    expect_int("second run index", m.records[1][0][15:0], 1);
    expect_int("second run start", m.metas[1].first_pulse, 52);
    expect_int("range sign", m.records[0][3], 0);

    // Clipped flags at the boundaries of that run length. Run 1 starts at pulse 52 (pulse 0 of
    // cycle 26) and run 2 at pulse 103 (pulse 1 of cycle 51). Run 0 ends with a clipped reference,
    // run 1 starts with a clipped target and ends with a clipped reference on pulse 0 of cycle 51.
    m = new;
    config_write(m.pend, REG_WINDOW, 6);
    config_write(m.pend, REG_FRAMES, 0);
    config_write(m.pend, REG_STEP_FAST, 32'h500000);
    config_write(m.pend, REG_WEIGHT_TGT, {4'b0, 12'd16, 4'b0, 12'd1});
    config_write(m.pend, REG_WEIGHT_REF, {4'b0, 12'd16, 4'b0, 12'd1});
    config_write(m.pend, REG_SHIFT, 32'h0);
    m.accept_start(0, 0, 0);
    m.start_run0();
    for (int i = 0; i < 80; i++) begin
      logic [47:0] tgt_bus;
      logic [47:0] ref_bus;
      tgt_bus = '0;
      ref_bus = '0;
      if (i == 25) ref_bus[47:24] = {12'd2047, 12'd16};
      if (i == 26) tgt_bus[23:0] = {12'd2047, 12'd16};
      if (i == 51) ref_bus[23:0] = {12'h800, 12'hFFF};
      m.take_cycle(tgt_bus, ref_bus);
    end
    expect_int("run 1 first pulse", m.metas[1].first_pulse, 52);
    expect_int("run 2 first pulse", m.metas[2].first_pulse, 103);
    expect_int("run 0 clipped flags", m.records[0][5][29:28], 2'b10);
    expect_int("run 1 clipped flags", m.records[1][5][29:28], 2'b11);
    expect_int("run 2 clipped flags", m.records[2][5][29:28], 2'b00);
    expect_int("run 1 points with flags", m.records[1][5][19:0], 51);

    // loop error round the window, and an integrator that moves on a fraction of a slot
    expect_int("error below slot 0", loop_error(27'((2048 << 16) - 6554), 27'd0, 4'd11), -6554);
    expect_int("error above slot 0", loop_error(27'(3 << 15), 27'd0, 4'd11), 3 << 15);
    expect_int("error round 128 slots", loop_error(27'(5 << 16), 27'(100 << 16), 4'd7), 33 << 16);
    expect_int("error at half the window", loop_error(27'(64 << 16), 27'd0, 4'd7), -(64 << 16));
    expect_int("integrator, small positive error", loop_integrate(0, 24576, 4'd15), 192);
    expect_int("integrator, small negative error", loop_integrate(0, -24576, 4'd15), -192);
    expect_int("integrator saturation", loop_integrate(64'sd2147483547, 64'sd1 << 26, 4'd0), 2147483647);
    expect_int("step from both terms", loop_step_of(24'h400000, 24576, 192 + 12 * 256, 4'd11), 24'h3FFFE8);
    expect_int("integrator rounds down", loop_step_of(24'h400000, 0, -1, 4'd11), 24'h400001);
    expect_int("step limit", loop_step_of(24'h300010, 64'sd1 << 26, 0, 4'd0), 24'h300000);

    // STATUS read, with a bad packet in the cycle of the clearing read
    status_regs = new;
    status_regs.bad_packet();
    status_regs.bad_packet();
    status_regs.refused = 1;
    expect_int("count read", status_regs.read_status(1'b1), 32'h01000200);
    expect_int("bad packet in the clearing cycle", status_regs.read_status(), 32'h00000100);
    expect_int("count after two reads", status_regs.read_status(), 0);
    for (int i = 0; i < 300; i++) status_regs.bad_packet();
    expect_int("saturated count", status_regs.read_status(), 32'h0000FF00);
  endfunction

  // tests
  task automatic test_workload(bit slow);
    longint epoch;
    power_on();
    if (slow) select_mode(1);
    out_ready_percent = 80;
    data_mode = DATA_RANDOM;
    configure(8, 10, 24'h41EB85, 24'h41EB85);
    write_reg(REG_WEIGHT_TGT, weights(urange(-2048, 2047), urange(-2048, 2047)));
    write_reg(REG_WEIGHT_REF, weights(urange(-2048, 2047), urange(-2048, 2047)));
    write_reg(REG_SHIFT, 32'h0000060B);
    command(CMD_START);
    wait_records(slow ? 6 : 9);
    stop_and_dump();
    epoch = fig_epoch[0];
    report_throughput(epoch);

    configure(11, 2, 24'h3E8F5C, 24'h3E8F5C);
    command(CMD_START);
    wait_records(2);
    stop_and_dump();
  endtask

  task automatic test_switch();
    power_on();
    configure(6, 32, 24'h400000, 24'h3F03F0);
    data_mode = DATA_PEAK;
    peak_tgt = 20.4;
    peak_ref = 45.1;
    peak_noise = 200;
    out_ready_percent = 90;
    command(CMD_START);
    for (int i = 0; i < 40; i++) begin
      wait_core(chance(12) ? urange(1100, 1500) : urange(60, 500));
      if (eff_mode == 0) slow_stretch = urange(0, 19) + 0.1 * urange(0, 9);
      else fast_stretch = urange(0, 12) + 0.1 * urange(0, 9);
      wait_clear_of_boundary(150);
      command(eff_mode ? CMD_SELECT_FAST : CMD_SELECT_SLOW);
    end
    wait_records(3);
    stop_and_dump();
    read_reg(REG_STATUS, 32'h7, {29'b0, 1'(eff_mode), 1'b0});
    wait_reads();
  endtask

  task automatic test_slip_low();
    power_on();
    configure(6, 256, 24'h3F03F0, 24'h400000);
    data_mode = DATA_RANDOM;
    command(CMD_START);
    wait_core(300);
    write_reg(REG_STEP_FAST, 24'h333333);
    wait_run_start();
    wait_core(300);
    write_reg(REG_STEP_FAST, 24'h300000);
    wait_run_start();
    wait_core(300);
    write_reg(REG_STEP_FAST, 24'h4004EA);
    wait_run_start();
    wait_core(300);
    stop_and_dump();
    if (cands.cands[0].odd_boundaries == 0) fail("no run boundary fell between the two pulses of a cycle");
  endtask

  task automatic test_slip_high();
    logic [23:0] steps[3];
    power_on();
    drops_allowed = 1'b1;
    steps = '{24'h418937, 24'h4CCCCD, 24'h500000};
    configure(11, 1, steps[0], 24'h400000);
    data_mode = DATA_RANDOM;
    foreach (steps[i]) begin
      write_reg(REG_STEP_FAST, steps[i]);
      command(CMD_START);
      wait_run_start(3);
      stop_and_dump();
    end
  endtask

  // a slot that no pulse of the next frame reaches, for a peak beside it
  function automatic int skipped_slot(int lo, int hi);
    los_core_model c;
    bit hit[2048];
    longint p;
    int length;
    c = cands.cands[0];
    length = 1 << c.act.window_log2;
    p = c.phase;
    for (int i = 0; i < 2048; i++) hit[i] = 1'b0;
    for (int i = 0; i < 3 * length; i++) begin
      hit[int'((p >>> 22) % length)] = 1'b1;
      p += c.step;
    end
    for (int s = lo; s <= hi; s++) if (!hit[s]) return s;
    return -1;
  endfunction

  // A lost result whose maximum lies h + 1 slots from the centre reports that slot with no vertex
  // offset. The peaks stand on slots 20 and 40 for a whole run, which centres the next run there.
  // They then move h + 1 slots for one run, the target up and the reference down, and back two runs
  // later.
  task automatic fit_beyond_half_width();
    int beyond;
    int moved;
    beyond = FIT_HALF_WIDTH + 1;
    configure(6, 16, 24'h400000, 24'h400000);
    data_mode = DATA_PEAK;
    peak_tgt = 20.0;
    peak_ref = 40.0;
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(1);
    clip_align();
    wait_run_start(2);
    moved = cands.cands[0].run_index;
    peak_tgt = 20.0 + beyond;
    peak_ref = 40.0 - beyond;
    wait_run_start(2);
    peak_tgt = 20.0;
    peak_ref = 40.0;
    wait_run_start();
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    fit_check_beyond(moved, 20 + beyond, 40 - beyond);
    fit_check_beyond(moved + 2, 20, 40);
  endtask

  function automatic void fit_check_beyond(int run, int tgt_slot, int ref_slot);
    int i;
    i = record_of(run);
    if (i < 0) begin
      miss($sformatf("no record of run %0d, whose maxima lie beyond h", run));
      return;
    end
    if (matched_records[i][0][27:26] != 2'b11 || matched_records[i][1] != tgt_slot << 16 ||
        matched_records[i][2] != ref_slot << 16)
      miss($sformatf("run %0d with its maxima on slots %0d and %0d, beyond h: record %s", run, tgt_slot, ref_slot,
                     record_text(matched_records[i])));
    else
      note($sformatf("run %0d with its maxima beyond h: positions %h and %h, both lost", run, matched_records[i][1],
                     matched_records[i][2]));
  endfunction

  task automatic test_fit();
    int gap;
    power_on();
    fit_beyond_half_width();
    configure(8, 10, 24'h400000, 24'h400000);
    data_mode = DATA_PEAK;
    drops_allowed = $test$plusargs("drops");
    peak_tgt = 100.3;
    peak_ref = 60.7;
    command(CMD_START);
    for (int r = 0; r < 5; r++) begin
      wait_run_start();
      peak_tgt += 0.43;
    end
    peak_tgt = 180.2;
    wait_run_start(3);

    write_reg(REG_STEP_FAST, 24'h333333);
    wait_run_start(3);

    write_reg(REG_STEP_FAST, 24'h418937);
    wait_run_start();
    wait_core(100);
    gap = skipped_slot(150, 230);
    if (gap < 0) fail("no skipped slot at step 1.024");
    peak_tgt = gap + 0.4;
    peak_ref = gap - 90.2;
    wait_run_start(3);

    write_reg(REG_STEP_FAST, 24'h400000);
    peak_tgt = 254.6;
    peak_ref = 0.8;
    wait_run_start(3);

    write_reg(REG_WINDOW, 11);
    write_reg(REG_FRAMES, 0);
    wait_run_start();
    peak_tgt = 2046.4;
    peak_ref = 2047.6;
    wait_run_start(4);

    // averages near full scale from about 320 points per slot
    write_reg(REG_WEIGHT_TGT, weights(2047, 2047));
    write_reg(REG_WEIGHT_REF, weights(2047, 1500));
    write_reg(REG_SHIFT, 32'h0000_0707);
    write_reg(REG_STEP_FAST, 24'h333333);
    write_reg(REG_WINDOW, 6);
    write_reg(REG_FRAMES, 255);
    wait_run_start();
    peak_tgt = 30.3;
    peak_ref = 33.8;
    wait_run_start(2);
    stop_and_dump();
    test_clip();
  endtask

  // clipped flags of chosen runs
  typedef struct {
    string      part;
    int         first;
    int         run;
    logic [1:0] flags;
    bit         needed;
  } clip_expect_t;

  clip_expect_t clip_expects[$];

  // {reference, target}, as word 5 bits 29 and 28, for a run of the acquisition whose records start at matched_records[first]
  function automatic void clip_expect(string part, int first, int run, logic [1:0] flags, bit needed = 1'b1);
    clip_expects.push_back('{part: part, first: first, run: run, flags: flags, needed: needed});
  endfunction

  function automatic bit clip_claimed(int first, int run);
    foreach (clip_expects[i]) if (clip_expects[i].first == first && clip_expects[i].run == run) return 1'b1;
    return 1'b0;
  endfunction

  // called once every record of the acquisition has arrived, and before the next one starts
  function automatic void clip_verify();
    foreach (clip_expects[k]) begin
      clip_expect_t e;
      int i;
      e = clip_expects[k];
      i = -1;
      for (int j = e.first; j < matched_records.size() && i < 0; j++)
        if (int'(matched_records[j][0][15:0]) == e.run) i = j;
      if (i < 0) begin
        if (e.needed) miss($sformatf("clipping, %s: no record of run %0d", e.part, e.run));
      end else if (matched_records[i][5][29:28] != e.flags) begin
        miss($sformatf("clipping, %s: run %0d gave %s, clipped flags %b, expected %b", e.part, e.run,
                       record_text(matched_records[i]), matched_records[i][5][29:28], e.flags));
      end else begin
        note($sformatf("clipping, %s: run %0d has flags %b", e.part, e.run, e.flags));
      end
    end
    clip_expects.delete();
  endfunction

  // the records received and dropped since matched_records[first] account for every run
  function automatic void clip_count(string what, int first, int runs);
    int received;
    int dropped;
    received = matched_records.size() - first;
    dropped = 0;
    for (int i = first; i < matched_records.size(); i++) dropped += matched_records[i][0][23:16];
    if (received == 0 || received + dropped != runs)
      miss($sformatf("clipping, %s: %0d records and %0d dropped, for %0d runs", what, received, dropped, runs));
    else note($sformatf("clipping, %s: %0d records and %0d dropped for %0d runs", what, received, dropped, runs));
  endfunction

  function automatic void clip_aligned();
    if (cands.cands.size() != 1)
      fail($sformatf("testbench needs the core's alignment, but the model keeps %0d candidates", cands.cands.size()));
  endfunction

  // Run 0 is fitted round slot 0 with no tracker, so its record may fit several starts of it.
  task automatic clip_align();
    for (int k = 0; k < 4 && cands.cands.size() > 1; k++) wait_records(1);
    clip_aligned();
  endtask

  // a run that no clipping part has claimed, 100 cycles into it
  task automatic clip_fresh_run(int first, output int run);
    do begin
      wait_run_start();
      wait_core(100);
      clip_aligned();
      run = cands.cands[0].run_index;
    end while (clip_claimed(first, run));
  endtask

  // core cycle and pulse of the first pulse of the next run
  function automatic void clip_next_boundary(output longint cycle, output int pulse);
    int p;
    clip_aligned();
    p = cands.cands[0].pulses_to_boundary(8192);
    if (p >= 8192) fail("testbench finds no run boundary ahead");
    cycle = core_cycle + 1 + p / 2;
    pulse = p % 2;
  endfunction

  // a fresh run that ends on the given pulse of a cycle
  task automatic clip_boundary(int first, int pulse, output int run, output longint cycle);
    int at;
    for (int tries = 0; tries < 8; tries++) begin
      clip_fresh_run(first, run);
      clip_next_boundary(cycle, at);
      if (at == pulse) return;
    end
    fail($sformatf("testbench finds no run boundary on pulse %0d", pulse));
  endtask

  task automatic clip_past_boundary(longint cycle, int pulse);
    while (core_cycle <= cycle) @(posedge sys_clk);
    if (cands.cands[0].run_first_cycle != cycle || cands.cands[0].run_first_pulse % 2 != pulse)
      fail($sformatf("testbench put a run boundary on pulse %0d of cycle %0d, the model has pulse %0d of cycle %0d",
                     pulse, cycle, cands.cands[0].run_first_pulse % 2, cands.cands[0].run_first_cycle));
  endtask

  task automatic clip_configure();
    configure(6, 41, 24'h500000, 24'h500000);
    write_reg(REG_WEIGHT_TGT, weights(1, 16));
    write_reg(REG_WEIGHT_REF, weights(1, 32));
    write_reg(REG_SHIFT, 32'h0000_0100);
  endtask

  // Runs of 41 frames of 64 slots at a step of 1.25 take 2,099.2 pulses, so that their boundaries
  // fall on either pulse of a cycle. The peaks reach about 15,400 in both channels, so that only
  // the forced points come near the limits.
  task automatic test_clip();
    int     first;
    int     run;
    longint cycle;
    int     pulse;
    bit     drops_before;
    clip_configure();
    data_mode = DATA_PEAK;
    peak_amp = 900.0;
    peak_noise = 6;
    peak_tgt = 20.3;
    peak_ref = 41.6;

    // Run 0 starts within 80 cycles of START, so 300 cycles on every candidate is inside it.
    first = matched_records.size();
    acquisition_first = first;
    command(CMD_START);
    wait_core(300);
    force_point(core_cycle + 2, 1, 1'b1, 32768, 1'b0, 0);
    clip_expect("first run after START, target only, positive", first, 0, 2'b01);
    wait_records(1);
    clip_align();

    // one channel, both, and the limits
    clip_fresh_run(first, run);
    force_point(core_cycle + 1, 0, 1'b0, 0, 1'b1, -32769);
    clip_expect("reference only, negative", first, run, 2'b10);

    clip_fresh_run(first, run);
    force_point(core_cycle + 1, 0, 1'b1, 32767, 1'b1, -32768);
    force_point(core_cycle + 2, 1, 1'b1, -32768, 1'b1, 32767);
    clip_expect("points of exactly 32,767 and -32,768", first, run, 2'b00);

    clip_fresh_run(first, run);
    force_point(core_cycle + 1, 1, 1'b1, -32769, 1'b0, 0);
    force_point(core_cycle + 3, 0, 1'b0, 0, 1'b1, 32768);
    clip_expect("both channels, target negative, reference positive", first, run, 2'b11);

    // a boundary between the pulses of a cycle
    clip_boundary(first, 1, run, cycle);
    force_point(cycle, 0, 1'b1, 32768, 1'b1, -32769);
    clip_expect("saturated pulse 0 ending a run at a boundary on pulse 1", first, run, 2'b11);
    clip_expect("clean pulse 1 starting the next run", first, run + 1, 2'b00);
    clip_past_boundary(cycle, 1);

    clip_boundary(first, 1, run, cycle);
    force_point(cycle, 1, 1'b1, -32769, 1'b1, 32768);
    clip_expect("clean pulse 0 ending a run at a boundary on pulse 1", first, run, 2'b00);
    clip_expect("saturated pulse 1 starting the next run", first, run + 1, 2'b11);
    clip_past_boundary(cycle, 1);

    // a boundary on pulse 0, after a run whose last pulse is pulse 1 of the cycle before
    clip_boundary(first, 0, run, cycle);
    force_point(cycle - 1, 1, 1'b1, 32768, 1'b0, 0);
    force_point(cycle, 0, 1'b0, 0, 1'b1, -32769);
    clip_expect("target saturated on the last pulse of a run", first, run, 2'b01);
    clip_expect("reference saturated on pulse 0 starting the next run", first, run + 1, 2'b10);
    clip_past_boundary(cycle, 0);

    // The last run before STOP has its last pulse saturated in the reference. The target is
    // saturated on the pulses after it, which no run takes.
    clip_fresh_run(first, run);
    command(CMD_STOP);
    clip_next_boundary(cycle, pulse);
    if (pulse == 0) force_point(cycle - 1, 1, 1'b0, 0, 1'b1, 32768);
    else force_point(cycle, 0, 1'b0, 0, 1'b1, 32768);
    for (int q = pulse; q < 2; q++) force_point(cycle, q, 1'b1, 32768, 1'b0, 0);
    force_point(cycle + 1, 0, 1'b1, -32769, 1'b0, 0);
    clip_expect("last run before STOP, reference on its last pulse", first, run, 2'b10);
    wait_stopped();
    drain_records();
    clip_count("acquisition ended by STOP", first, run + 1);
    clip_verify();

    // START after those pulses
    first = matched_records.size();
    acquisition_first = first;
    command(CMD_START);
    clip_expect("first run after START, clean", first, 0, 2'b00);
    wait_records(1);
    clip_align();

    // The host stops reading. Two records fill the result FIFO, and the saturated records after
    // them are dropped with their flags, so the record after the gap is clear.
    drops_before = drops_allowed;
    drops_allowed = 1'b1;
    clip_fresh_run(first, run);
    wait_core(300);
    out_ready_percent = 0;
    clip_expect("record held in the full FIFO", first, run, 2'b00, 1'b0);
    clip_fresh_run(first, run);
    clip_expect("record held in the full FIFO", first, run, 2'b00, 1'b0);
    for (int k = 0; k < 2; k++) begin
      clip_fresh_run(first, run);
      force_point(core_cycle + 1, 0, 1'b1, 32768, 1'b1, -32769);
      clip_expect("saturated run while the FIFO is full", first, run, 2'b11, 1'b0);
    end
    clip_fresh_run(first, run);
    wait_core(400);
    out_ready_percent = 100;
    clip_expect("clean run after dropped saturated records", first, run, 2'b00);
    wait_run_record(run);
    drops_allowed = drops_before;
    if (record_of(run - 1) >= 0 && record_of(run - 2) >= 0) miss("clipping: no saturated record was dropped");

    // A run that SELECT abandons, saturated up to the command, gives no record, and the first
    // run on the new clock starts clear.
    clip_fresh_run(first, run);
    wait_clear_of_boundary(300);
    force_point(core_cycle + 1, 0, 1'b1, 32768, 1'b1, 32768);
    force_point(core_cycle + 1, 1, 1'b1, -32769, 1'b1, -32769);
    wait_core(2);
    clip_count("acquisition up to a switch", first, run);
    clip_verify();
    first = matched_records.size();
    acquisition_first = first;
    select_mode(1);
    clip_expect("first run after a switch that abandoned a saturated run", first, 0, 2'b00);
    wait_records(1);
    clip_align();

    // the same for a core reset
    clip_fresh_run(first, run);
    wait_run_record(run - 1);
    force_point(core_cycle + 1, 0, 1'b1, 32768, 1'b1, 32768);
    wait_core(2);
    clip_count("acquisition up to a core reset", first, run);
    clip_verify();
    core_reset(200.0);
    wait_ready();
    clip_configure();
    first = matched_records.size();
    acquisition_first = first;
    command(CMD_START);
    clip_expect("first run after a core reset that abandoned a saturated run", first, 0, 2'b00);
    wait_records(1);
    clip_align();
    wait_clear_of_boundary(200);
    run = cands.cands[0].run_index;
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    clip_count("acquisition after the core reset", first, run + 1);
    clip_verify();
  endtask

  // The loop corrects the step at 512 slots and then at 1,024, written with the step, so that
  // one result is taken round the new window.
  task automatic test_loop();
    power_on();
    configure(9, 5, 24'h400000, 24'h3FFFC0);
    write_reg(REG_LOOP, 32'h000C0901);
    write_reg(REG_SETPOINT, 82 << 16);
    data_mode = DATA_TRUE;
    true_length = 512;
    true_step = 64'h400060;
    peak_ref = 80.0;
    peak_tgt = 130.0;
    command(CMD_START);
    wait_records(8);
    wait_clear_of_boundary(200);
    write_reg(REG_STEP_FAST, 24'h3FF000);
    write_reg(REG_WINDOW, 10);
    write_reg(REG_FRAMES, 2);
    wait_run_start();
    true_length = 1024;
    wait_records(4);
    wait_clear_of_boundary(150);
    command(CMD_SELECT_SLOW);
    wait_records(5);
    stop_and_dump();
    test_loop_reset_values();
    test_loop_window_edge();
    test_loop_drift_recovery();
    test_loop_runaway();
    test_loop_recovery_cases();
    test_loop_same_cycle();
    test_loop_found_disabled();
    test_loop_after_stop();
    test_loop_limits();
  endtask

  // signed distance of a position from the set point in slots, the short way round the window
  function automatic real slots_from(logic [26:0] position, logic [26:0] setpoint, int length);
    longint span;
    longint diff;
    span = longint'(length) << 16;
    diff = wrap_mod(longint'(position) - longint'(setpoint), span);
    if (diff >= span / 2) diff -= span;
    return real'(diff) / 65536.0;
  endfunction

  // The reference peak is parked far from the set point until the first record pins down the
  // core's phase, and is then placed in the core's own slot numbers, so that from there on only a
  // step correction moves it. The caller sets true_step. The loop is enabled only then, by writing
  // loop_value, because a found result of the parked peak would move the step by hundreds of
  // slots a run.
  task automatic loop_start_off_setpoint(int setpoint, int length, real offset, logic [31:0] loop_value,
                                         output int placed_run, output int first);
    data_mode = DATA_TRUE;
    true_length = length;
    true_phase = 0;
    peak_ref = setpoint + length / 2;
    peak_tgt = setpoint + length / 2 + 300;
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(1);
    if (cands.cands.size() > 1) wait_records(1);
    if (cands.cands.size() != 1) fail($sformatf("%0d model candidates left before the peak is placed", cands.cands.size()));

    // The next pulse lands on the core's current phase. A slot reads as the mean over its width,
    // which the fit places at the slot's start, so a peak 2 slots above the set point reads 1.5.
    true_phase = cands.cands[0].phase;
    peak_ref = setpoint + offset + 0.5;
    peak_tgt = setpoint + 301.3;
    placed_run = cands.cands[0].run_index;
    first = matched_records.size();
    loop_write(REG_LOOP, loop_value);
    if (cands.cands[0].run_index != placed_run) fail("the loop was enabled after the run in which the peak moved");
  endtask

  // Settled means that the last `settled` of `runs` consecutive records from run `from` on have
  // their reference found and less than 0.25 slot from the set point.
  task automatic check_settled(int first, int from, int runs, int settled, int setpoint, int length);
    real error;
    while (first < matched_records.size() && int'(matched_records[first][0][15:0]) != from) first++;
    if (matched_records.size() - first < runs) begin
      fail($sformatf("%0d records from run %0d on", matched_records.size() - first, from));
      return;
    end
    for (int k = 0; k < runs; k++) begin
      record_t r;
      r = matched_records[first + k];
      if (int'(r[0][15:0]) != from + k) fail($sformatf("run %0d missing from the loop's records", from + k));
      error = slots_from(r[2][26:0], 27'(setpoint << 16), length);
      note($sformatf("loop run %0d: reference %0.3f slots from the set point, step %h, lost %0d, recovery %0d",
                     r[0][15:0], error, r[4][23:0], r[0][27], r[5][31]));
      if (k >= runs - settled) begin
        if (r[0][27]) fail($sformatf("reference result of run %0d lost after the loop settled", r[0][15:0]));
        if (error >= 0.25 || error <= -0.25)
          fail($sformatf("reference of run %0d is %0.3f slots from the set point after the loop settled", r[0][15:0], error));
      end
    end
  endtask

  // The reset run (16 frames of 2,048 slots, 32,768 pulses) at the reset gains: LOOP is read and
  // written back with the enable bit set, and no gain is written. The reference starts 1.5 slots
  // above the set point. Once the loop has settled, the true step falls by 12 LSB, so the
  // integrator must take up an error of well under half a slot. Without its fraction bits the
  // loop would stand almost half a slot above the set point.
  task automatic test_loop_reset_values();
    logic [31:0] loop_value;
    int setpoint;
    int placed_run;
    int first;
    int drifted;
    setpoint = 1000;
    core_reset(200.0);
    wait_ready();
    read_reg(REG_LOOP);
    wait_reads();
    loop_value = last_read | 32'h1;
    write_reg(REG_SETPOINT, setpoint << 16);

    // At a true step of exactly 1 slot a pulse, every pulse that a slot takes in a run samples the
    // peak at the same fraction of the slot, so the reading can only change in whole slots: from
    // 1.5 slots off it reads 1.5 plus or minus whole slots, never within 0.25. The true step of
    // 1 + 2^-15 (0x400080) moves that fraction by 1/16 slot a frame and spreads the 16 pulses over
    // the slot's width. It starts 12 LSB above that, and the configured step 16 LSB above it.
    write_reg(REG_STEP_FAST, 24'h40009C);
    true_step = 64'h40008C;
    loop_start_off_setpoint(setpoint, 2048, 1.5, loop_value, placed_run, first);
    wait_run_record(placed_run + 11, 12 * 17000);
    wait_run_start();
    true_step = 64'h400080;
    drifted = cands.cands[0].run_index;

    // STOP lets the run in progress finish, so it goes out as the last run checked
    wait_run_record(drifted + 18, 20 * 17000);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    check_settled(first, placed_run + 1, 12, 4, setpoint, 2048);
    check_settled(first, drifted, 20, 4, setpoint, 2048);
  endtask

  // index in matched_records of the record of a run since the last START or switch, or -1
  int acquisition_first = 0;

  function automatic int record_of(int run);
    for (int i = matched_records.size() - 1; i >= acquisition_first; i--)
      if (int'(matched_records[i][0][15:0]) == run) return i;
    return -1;
  endfunction

  function automatic logic [23:0] step_of(int run);
    int i;
    i = record_of(run);
    if (i < 0) begin
      fail($sformatf("no record of run %0d", run));
      return '0;
    end
    return matched_records[i][4][23:0];
  endfunction

  function automatic bit recovery_of(int run);
    int i;
    i = record_of(run);
    if (i < 0) begin
      fail($sformatf("no record of run %0d", run));
      return 1'b0;
    end
    return matched_records[i][5][31];
  endfunction

  function automatic bit lost_of(int run);
    int i;
    i = record_of(run);
    if (i < 0) begin
      fail($sformatf("no record of run %0d", run));
      return 1'b0;
    end
    return matched_records[i][0][27];
  endfunction

  task automatic wait_run_record(int run, longint limit = 60000);
    longint start;
    start = core_cycle;
    while (matched_records.size() == 0 || int'(matched_records[$][0][15:0]) < run) begin
      @(posedge sys_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("no record of run %0d", run));
        break;
      end
    end
  endtask

  // A write reaches the core at a cycle that the host does not know, so a loop register is
  // written only after the last record has arrived and well ahead of the next boundary, where no
  // result can meet it.
  task automatic loop_write(int addr, logic [31:0] data);
    bit busy;
    do begin
      busy = cands.cycles_to_boundary(400) < 400 || dut_records.size() > 0;
      foreach (cands.cands[i]) if (cands.cands[i].records.size() > 0) busy = 1'b1;
      if (busy) wait_core(8);
    end while (busy);
    write_reg(addr, data);
  endtask

  // records of runs first to last: the reference is lost in each, and the recovery flag is set
  // on every fourth from the first
  task automatic check_lost_runs(int first, int last, int flag_from);
    for (int run = first; run <= last; run++) begin
      int i;
      i = record_of(run);
      if (i < 0) fail($sformatf("no record of run %0d", run));
      else begin
        record_t r;
        r = matched_records[i];
        note($sformatf("loop run %0d: reference %h, step %h, lost %0d, recovery %0d", run, r[2], r[4][23:0], r[0][27],
                       r[5][31]));
        if (!r[0][27]) fail($sformatf("reference of run %0d found, where it should be lost", run));
        if (r[5][31] != (run >= flag_from && (run - flag_from) % 4 == 0))
          fail($sformatf("recovery flag of run %0d is %0d", run, r[5][31]));
      end
    end
  endtask

  // A recovery goes back to the step of the last found run: the reload run has that step, and it
  // differs from the step that the lost results held.
  task automatic check_recovery_step(int reload, int found);
    if (lost_of(found)) fail($sformatf("reference of run %0d, the last before the loss, was lost", found));
    if (step_of(reload) != step_of(found) || step_of(reload - 1) == step_of(found))
      fail($sformatf("run %0d after the recovery has step %h, run %0d before it %h, the last found run %0d had %h",
                     reload, step_of(reload), reload - 1, step_of(reload - 1), found, step_of(found)));
  endtask

  // At 16 frames of 128 slots (2,049 pulses) KP 4 and KI 8 make the same loop per run as KP 8
  // and KI 12 at the reset run, which is far too much gain, and KP 7 and KI 11 the same as the
  // reset gains at the reset run. The peak runs away at the high gains. Once the first result
  // is lost the suitable gains are written back, and the loop must recover with no step write,
  // restart or switch. A configured step far outside the loop's capture range is written next.
  task automatic test_loop_runaway();
    int setpoint;
    int placed_run;
    int first;
    int flagged;
    int written;
    int runs;
    setpoint = 50;
    runs = 24;

    // 1 - 2^-11 spreads the pulses of a slot across its width, as 1 + 2^-15 does at 2,048 slots,
    // and keeps the run just above 1,024 cycles
    configure(7, 16, 24'h3FF800, 24'h3FF800);
    write_reg(REG_LOOP, 32'h00080400);
    write_reg(REG_SETPOINT, setpoint << 16);
    true_step = 64'h3FF800;
    loop_start_off_setpoint(setpoint, 128, 1.5, 32'h00080401, placed_run, first);
    for (int i = 0; !(matched_records[$][0][27] && int'(matched_records[$][0][15:0]) > placed_run); i++) begin
      if (i == 8) begin
        fail("the peak does not run away at KP 4 and KI 8");
        break;
      end
      wait_records(1);
    end
    note($sformatf("loop runs away: run %0d lost", matched_records[$][0][15:0]));
    loop_write(REG_LOOP, 32'h000B0701);

    // The recovery reloads the step of the last found run, here still the configured one, at the
    // run after next. The peak may be too far off by then for a first reload to hold it.
    flagged = -1;
    wait_run_record(placed_run + runs, longint'(runs + 2) * 1400);
    for (int run = placed_run + 1; run <= placed_run + runs && flagged < 0; run++)
      if (recovery_of(run)) flagged = run;
    if (flagged < 0) fail("no recovery flag after the peak ran away");
    for (int run = flagged - 3; run <= flagged; run++)
      if (!lost_of(run)) fail($sformatf("recovery flag on run %0d after a found result in run %0d", flagged, run));
    if (step_of(flagged + 2) != 24'h3FF800)
      fail($sformatf("run %0d after the recovery of run %0d has step %h", flagged + 2, flagged, step_of(flagged + 2)));
    check_settled(first, placed_run + 1, runs, 0, setpoint, 128);
    for (int run = placed_run + runs - 7; run <= placed_run + runs; run++)
      if (lost_of(run)) fail($sformatf("reference of run %0d lost, so the loop did not recover", run));

    // A configured step 0x2000 too high moves the peak 4 slots a run. Every result is lost, and
    // with no found result since the step write the written step is reloaded after every fourth,
    // until the right step is written.
    loop_write(REG_STEP_FAST, 24'h401800);
    written = cands.cands[0].run_index + 1;
    wait_run_record(written + 12, 14 * 1400);
    check_lost_runs(written, written + 12, written + 3);
    loop_write(REG_STEP_FAST, 24'h3FF800);
    written = cands.cands[0].run_index + 1;
    wait_run_record(written + 7, 9 * 1400);
    for (int run = written; run <= written + 7; run++)
      note($sformatf("loop run %0d: reference %0.3f slots from the set point, step %h, lost %0d, recovery %0d", run,
                     slots_from(matched_records[record_of(run)][2][26:0], 27'(setpoint << 16), 128), step_of(run),
                     lost_of(run), recovery_of(run)));
    if (step_of(written) != 24'h3FF800)
      fail($sformatf("run %0d has step %h after the step write", written, step_of(written)));
    if (lost_of(written) && lost_of(written + 1)) fail("the peak stays lost after the right step was written");
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  // the reference peak, placed in the core's own slots, moves 5 slots at the start of each of
  // the next runs, so that each of their results is lost
  bit peak_moved = 1'b0;

  task automatic lose_runs(int n);
    for (int i = 0; i < n; i++) begin
      wait_run_start();
      peak_moved = !peak_moved;
      peak_ref = peak_moved ? peak_ref + 5.0 : peak_ref - 5.0;
    end
  endtask

  // At 16 frames of 128 slots KP 7 and KI 11 act per run as the reset gains do at the reset run.
  // SETPOINT 0 with the reference 1.5 slots below it, where the fit reports slot 126.5, and then
  // 1.5 slots above it, from where the loop overshoots below slot 0.
  task automatic test_loop_window_edge();
    int placed_run;
    int first;
    int moved;
    configure(7, 16, 24'h3FF800, 24'h3FF800);
    write_reg(REG_LOOP, 32'h000B0700);
    write_reg(REG_SETPOINT, 0);
    true_step = 64'h3FF800;
    loop_start_off_setpoint(0, 128, -1.5, 32'h000B0701, placed_run, first);
    wait_run_record(placed_run + 22, 24 * 1400);
    check_settled(first, placed_run + 1, 22, 4, 0, 128);

    // the peak moves at a run start, so that run's result is lost and the next one reads 1.5
    wait_run_start();
    moved = cands.cands[0].run_index;
    peak_ref += 1.5 - slots_from(matched_records[$][2][26:0], 27'd0, 128);
    wait_run_record(moved + 22, 24 * 1400);
    check_settled(first, moved + 1, 22, 4, 0, 128);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  // The repetition offset drifts 7,168 LSB below the configured step over 28 runs, and the loop
  // tracks it. The reference is then lost for four results. The recovery must go back to the step
  // of the last found run, from where the loop tracks again. The configured step would move the
  // peak 3.5 slots a run, and since the snapshot is centred on the last frame of the run before,
  // the run's own tracker would then lie outside it and every later result would be lost. At
  // 1.9 slots a run the result is still found, because it reads the run's mean position. The
  // final step moves a slot's pulses by 9/32 slot a frame, which spreads them over its width.
  task automatic test_loop_drift_recovery();
    int setpoint;
    int placed_run;
    int first;
    int run;
    setpoint = 40;
    configure(7, 16, 24'h3FF800, 24'h3FF800);
    write_reg(REG_LOOP, 32'h000B0700);
    write_reg(REG_SETPOINT, setpoint << 16);
    true_step = 64'h3FF800;
    loop_start_off_setpoint(setpoint, 128, 0.0, 32'h000B0701, placed_run, first);
    for (int i = 0; i < 28; i++) begin
      wait_run_start();
      true_step -= 256;
    end
    wait_run_start(32);

    run = cands.cands[0].run_index + 1;
    peak_moved = 1'b0;
    lose_runs(4);
    wait_run_record(run + 28, 30 * 1400);
    if (lost_of(run - 1)) fail($sformatf("reference of run %0d, the last before the loss, was lost", run - 1));
    check_lost_runs(run, run + 3, run + 3);
    if (step_of(run + 5) != step_of(run - 1))
      fail($sformatf("run %0d after the recovery has step %h, the last found run %0d had %h", run + 5,
                     step_of(run + 5), run - 1, step_of(run - 1)));
    check_settled(first, run + 5, 24, 4, setpoint, 128);
    for (int r = run + 5; r <= run + 28; r++) begin
      real error;
      error = slots_from(matched_records[record_of(r)][2][26:0], 27'(setpoint << 16), 128);
      if (lost_of(r) || error >= 1.0 || error <= -1.0)
        fail($sformatf("reference of run %0d is lost or %0.3f slots off after the recovery", r, error));
    end
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  // Requests that meet the recovery. The reference peak sits in the core's own slots, half a slot
  // above the set point or 5.5 after an odd number of moves, so the integrator moves the step on
  // every found result, and a recovery shows as the step of the last found run or as the
  // configured step.
  task automatic test_loop_recovery_cases();
    int run;
    configure(7, 16, 24'h3FF800, 24'h3FFF00);
    write_reg(REG_LOOP, 32'h000B0701);
    write_reg(REG_SETPOINT, 100 << 16);
    data_mode = DATA_PEAK;
    peak_noise = 6;
    peak_ref = 100.5;
    peak_tgt = 60.2;
    peak_moved = 1'b0;
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(3);

    // a found result between lost ones clears the count
    lose_runs(3);
    run = cands.cands[0].run_index;
    wait_run_start();
    lose_runs(4);
    wait_run_record(run + 7);
    for (int r = run - 2; r <= run + 4; r++) if (recovery_of(r)) fail($sformatf("recovery flag on run %0d", r));
    if (!recovery_of(run + 5)) fail($sformatf("no recovery flag on run %0d, the fourth lost after a found one", run + 5));
    check_recovery_step(run + 7, run + 1);
    wait_records(2);

    // the loop disabled over one lost result clears the count
    run = cands.cands[0].run_index + 1;
    for (int i = 0; i < 8; i++) begin
      lose_runs(1);
      wait_records(1);
      if (i == 3) loop_write(REG_LOOP, 32'h000B0700);
      if (i == 4) loop_write(REG_LOOP, 32'h000B0701);
    end
    wait_run_record(run + 7);
    for (int r = run; r < run + 7; r++) if (recovery_of(r)) fail($sformatf("recovery flag on run %0d", r));
    if (!recovery_of(run + 7))
      fail($sformatf("no recovery flag on run %0d, the fourth lost after the loop was enabled again", run + 7));
    wait_records(3);

    // a disable and an enable a few cycles apart, with no result between, clear the count
    run = cands.cands[0].run_index + 1;
    for (int i = 0; i < 6; i++) begin
      lose_runs(1);
      wait_records(1);
      if (i == 1) begin
        loop_write(REG_LOOP, 32'h000B0700);
        loop_write(REG_LOOP, 32'h000B0701);
      end
    end
    wait_run_record(run + 4);
    for (int r = run; r < run + 4; r++) if (recovery_of(r)) fail($sformatf("recovery flag on run %0d", r));
    if (!recovery_of(run + 4))
      fail($sformatf("no recovery flag on run %0d, the fourth lost after the loop was disabled and enabled", run + 4));
    wait_records(3);

    // The host stops reading, so the result FIFO takes two records and drops the rest, among them
    // the fourth lost result's. It still counts, and the recovery shows only in word 4.
    drops_allowed = 1'b1;
    out_ready_percent = 0;
    run = cands.cands[0].run_index + 1;
    lose_runs(4);
    wait_run_start(2);
    out_ready_percent = 100;
    wait_run_record(run + 5);
    drops_allowed = 1'b0;
    if (record_of(run + 3) >= 0) fail($sformatf("record of run %0d was not dropped", run + 3));
    check_recovery_step(run + 5, run - 1);
    wait_records(2);

    // with no found result between two recoveries the second loads the configured step
    run = cands.cands[0].run_index + 1;
    lose_runs(8);
    wait_run_record(run + 9);
    check_lost_runs(run, run + 7, run + 3);
    check_recovery_step(run + 5, run - 1);
    if (step_of(run + 9) != 24'h3FF800)
      fail($sformatf("run %0d after the second recovery has step %h, not the configured step", run + 9, step_of(run + 9)));
    wait_records(2);

    // a step write and the recovery at one run start give one reload
    run = cands.cands[0].run_index + 1;
    lose_runs(4);
    wait_run_record(run + 3);
    if (!recovery_of(run + 3)) fail($sformatf("no recovery flag on run %0d", run + 3));
    loop_write(REG_STEP_FAST, 24'h3FF900);
    wait_run_record(run + 6);
    if (step_of(run + 5) != 24'h3FF900 || step_of(run + 6) != 24'h3FF900)
      fail($sformatf("runs %0d and %0d after the step write have steps %h and %h", run + 5, run + 6, step_of(run + 5),
                     step_of(run + 6)));
    wait_run_record(run + 7);
    if (step_of(run + 7) == 24'h3FF900)
      fail($sformatf("run %0d has the configured step again, so the correction of run %0d was lost to a second reload",
                     run + 7, run + 5));

    // a step write between lost results clears the count
    run = cands.cands[0].run_index + 1;
    for (int i = 0; i < 6; i++) begin
      lose_runs(1);
      wait_records(1);
      if (i == 2) loop_write(REG_STEP_FAST, 24'h3FF800);
    end
    wait_run_record(run + 5);
    for (int r = run; r < run + 5; r++) if (recovery_of(r)) fail($sformatf("recovery flag on run %0d", r));
    if (!recovery_of(run + 5)) fail($sformatf("no recovery flag on run %0d, the fourth lost after the step write", run + 5));
    wait_records(2);

    // the fourth lost result is the last run's before STOP, and START takes its reload
    run = cands.cands[0].run_index + 1;
    lose_runs(4);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    if (!recovery_of(run + 3)) fail($sformatf("no recovery flag on run %0d, the last before STOP", run + 3));
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(3);

    // START clears a count of three, so the lost result of run 0 is the first of a new count
    run = cands.cands[0].run_index + 1;
    lose_runs(3);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(3);
    if (recovery_of(0)) fail("recovery flag on run 0, so START did not clear the count");

    // a switch and the recovery at one run start
    run = cands.cands[0].run_index + 1;
    lose_runs(4);
    wait_run_record(run + 3);
    if (!recovery_of(run + 3)) fail($sformatf("no recovery flag on run %0d", run + 3));
    wait_clear_of_boundary(150);
    acquisition_first = matched_records.size();
    select_mode(1);
    wait_records(3);
    if (step_of(0) != 24'h3FFF00) fail($sformatf("run 0 after the switch has step %h", step_of(0)));
    stop_and_dump();
    select_mode(0);
    data_mode = DATA_TRUE;
  endtask

  task automatic wait_run(int run);
    longint start;
    start = core_cycle;
    while (cands.cands[0].waiting || !cands.cands[0].running || cands.cands[0].run_index < run) begin
      @(posedge sys_clk);
      if (core_cycle - start > 60000) begin
        fail($sformatf("run %0d never started", run));
        break;
      end
    end
  endtask

  function automatic void move_peak();
    peak_moved = !peak_moved;
    peak_ref = peak_moved ? peak_ref + 5.0 : peak_ref - 5.0;
  endfunction

  // cycle in which the result of a run reaches the loop, from where the model placed the run
  function automatic longint result_cycle(int index);
    record_meta_t meta;
    meta = matched_metas[index];
    return meta.first_cycle + (meta.first_pulse % 2 + longint'(matched_records[index][5][19:0]) - 1) / 2 +
           RESULT_LATENCY;
  endfunction

  function automatic longint start_cycle_of(int run);
    int i;
    i = record_of(run);
    if (i < 0) begin
      fail($sformatf("no record of run %0d", run));
      return -1;
    end
    return matched_metas[i].first_cycle;
  endfunction

  // Nine frames of 64 slots give runs of 576 pulses, as long as a result takes to reach the loop,
  // so from run 4 on each result meets the start of the run after next. The phase starts whole at
  // START and every step stays within 64 LSB above 1, so no run gains or loses a pulse. The
  // reference sits in the core's own slots 4 slots above the set point, which the stimulus knows
  // only once the first record has left one model candidate. The loop is enabled from the result
  // of run 3 on, which moves the step down by 40 LSB at KP 13 and KI 15, and the reference is lost
  // from run 4 on.
  task automatic test_loop_same_cycle();
    int meets[4];
    configure(6, 18, 24'h400040, 24'h400000);
    write_reg(REG_LOOP, 32'h000F0D00);
    write_reg(REG_SETPOINT, 16 << 16);
    data_mode = DATA_PEAK;
    peak_noise = 0;
    peak_ref = 20.0;
    peak_tgt = 44.0;
    peak_moved = 1'b0;
    acquisition_first = matched_records.size();
    command(CMD_START);

    // A write early in a run reaches the core before the result of the run before arrives.
    for (int run = 3; run <= 17; run++) begin
      wait_run(run);
      if (run == 3) write_reg(REG_LOOP, 32'h000F0D01);
      if (run >= 4) move_peak();
      if (run == 4) write_reg(REG_FRAMES, 8);
      if (run == 12) write_reg(REG_STEP_FAST, 24'h400008);
    end
    command(CMD_STOP);
    wait_stopped();
    drain_records();

    meets = '{7, 8, 11, 14};
    foreach (meets[i]) begin
      longint arrival;
      arrival = result_cycle(record_of(meets[i]));
      if (arrival != start_cycle_of(meets[i] + 2))
        fail($sformatf("result of run %0d reaches the loop at cycle %0d, run %0d starts at cycle %0d", meets[i],
                       arrival, meets[i] + 2, start_cycle_of(meets[i] + 2)));
    end
    for (int run = 3; run <= 17; run++)
      note($sformatf("loop run %0d: step %h, lost %0d, recovery %0d", run, step_of(run), lost_of(run),
                     recovery_of(run)));

    // The fourth lost result, of run 7, meets the plain start of run 9: it sets the flag, and the
    // reload to the step of run 3, the last found, comes at the start of run 10.
    if (lost_of(3) || !lost_of(4)) fail("the reference of run 3 is not the last found one");
    for (int run = 4; run <= 6; run++) if (recovery_of(run)) fail($sformatf("recovery flag on run %0d", run));
    if (!recovery_of(7)) fail("no recovery flag on run 7, the fourth lost result");
    if (step_of(9) != step_of(8) || step_of(10) != step_of(3) || step_of(9) == step_of(3))
      fail($sformatf("runs 8 to 10 have steps %h %h %h, the last found run 3 had %h", step_of(8), step_of(9),
                     step_of(10), step_of(3)));

    // The result of run 8 meets the reload at run 10 and counts as the first lost one. The
    // result of run 11, the fourth from there, meets the reload of the step written in run 12,
    // so it counts as the first again and the flag moves to run 14.
    for (int run = 8; run <= 13; run++) if (recovery_of(run)) fail($sformatf("recovery flag on run %0d", run));
    if (step_of(13) != 24'h400008) fail($sformatf("run 13 has step %h, not the step written in run 12", step_of(13)));
    if (!recovery_of(14)) fail("no recovery flag on run 14, the fourth lost result after the reload at run 13");
  endtask

  // The reference sits in the core's own slots half a slot above the set point, so every found
  // result moves the step by 128 LSB at KP 15 and KI 8. The stimulus knows the core's slots only
  // once the first record has left one model candidate, so the loop is enabled early in run 4,
  // before the result of run 3 arrives, and the runs before stay at the configured step.
  task automatic enable_loop_from_run3(logic [31:0] loop_value);
    wait_run(4);
    write_reg(REG_LOOP, loop_value);
  endtask

  task automatic test_loop_found_disabled();
    int off;
    configure(8, 10, 24'h400000, 24'h400000);
    write_reg(REG_LOOP, 32'h00080F00);
    write_reg(REG_SETPOINT, 32'h0063_8000);
    data_mode = DATA_PEAK;
    peak_noise = 0;
    peak_ref = 100.0;
    peak_tgt = 180.0;
    peak_moved = 1'b0;
    acquisition_first = matched_records.size();
    command(CMD_START);
    enable_loop_from_run3(32'h00080F01);

    // Two found results with the loop disabled: the step holds, and the first correction after
    // the loop is enabled again is one result's, so the integrator held too.
    wait_run_record(5);
    loop_write(REG_LOOP, 32'h00080F00);
    off = cands.cands[0].run_index;
    wait_run_record(off + 1);
    loop_write(REG_LOOP, 32'h00080F01);
    if (cands.cands[0].run_index != off + 2) fail("the loop was enabled again after the third disabled result");
    wait_run_record(off + 5);
    for (int run = off - 1; run <= off + 5; run++)
      note($sformatf("loop run %0d: step %h, lost %0d, loop %0s for its result", run, step_of(run), lost_of(run),
                     run == off || run == off + 1 ? "disabled" : "enabled"));
    for (int run = off - 2; run <= off + 3; run++) if (lost_of(run)) fail($sformatf("reference of run %0d lost", run));
    if (step_of(off + 2) != step_of(off + 1) || step_of(off + 3) != step_of(off + 1))
      fail($sformatf("the step moved from %h to %h and %h while the loop was disabled", step_of(off + 1),
                     step_of(off + 2), step_of(off + 3)));
    if (step_of(off) == step_of(off + 1) || step_of(off + 1) - step_of(off + 4) != step_of(off) - step_of(off + 1))
      fail($sformatf("steps %h %h before and %h %h after the loop was disabled", step_of(off), step_of(off + 1),
                     step_of(off + 3), step_of(off + 4)));

    // One found result with the loop disabled, then the reference is lost. Four lost results with
    // the loop enabled again reload the step of that run, not that of the last run found with the
    // loop enabled.
    loop_write(REG_LOOP, 32'h00080F00);
    off = cands.cands[0].run_index;
    for (int run = off + 1; run <= off + 7; run++) begin
      wait_run(run);
      move_peak();
      if (run == off + 2) begin
        wait_run_record(off + 1);
        loop_write(REG_LOOP, 32'h00080F01);
        if (cands.cands[0].run_index != off + 2) fail("the loop was enabled again after the second lost result");
      end
    end
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    for (int run = off - 1; run <= off + 7; run++)
      note($sformatf("loop run %0d: step %h, lost %0d, recovery %0d", run, step_of(run), lost_of(run),
                     recovery_of(run)));
    if (lost_of(off - 1) || lost_of(off)) fail($sformatf("reference of run %0d or %0d lost", off - 1, off));
    for (int run = off + 1; run <= off + 5; run++)
      if (!lost_of(run)) fail($sformatf("reference of run %0d found", run));
    for (int run = off + 1; run <= off + 4; run++)
      if (recovery_of(run)) fail($sformatf("recovery flag on run %0d", run));
    if (!recovery_of(off + 5)) fail($sformatf("no recovery flag on run %0d", off + 5));
    if (step_of(off + 7) != step_of(off) || step_of(off) == step_of(off - 1) || step_of(off + 6) == step_of(off))
      fail($sformatf("run %0d after the recovery has step %h, run %0d found with the loop disabled had %h, run %0d %h",
                     off + 7, step_of(off + 7), off, step_of(off), off - 1, step_of(off - 1)));
  endtask

  // STOP 130 cycles before a run boundary lands in the run in progress
  task automatic stop_near_boundary(output int last_run);
    while (cands.cycles_to_boundary(4000) > 130) wait_core(2);
    last_run = cands.cands[0].run_index;
    command(CMD_STOP);
  endtask

  // The results of runs 0 to 3 after START are lost, so run 5 reloads, and with no found result
  // since START it must load the configured step.
  task automatic check_reload_after_start(int stopped_index);
    logic [23:0] stopped_step;
    stopped_step = matched_records[stopped_index][4][23:0];
    if (matched_records[stopped_index][0][27] || stopped_step == 24'h400000)
      fail($sformatf("the run before STOP has its reference lost or the configured step (%h)", stopped_step));
    for (int run = 0; run <= 5; run++)
      note($sformatf("loop run %0d: step %h, lost %0d, recovery %0d", run, step_of(run), lost_of(run),
                     recovery_of(run)));
    if (!recovery_of(3)) fail("no recovery flag on run 3 after START");
    if (step_of(5) != 24'h400000)
      fail($sformatf("run 5 has step %h, the run before STOP had %h", step_of(5), stopped_step));
  endtask

  // STOP lets the run in progress finish with its record. Its reference is found at a step that
  // the loop has moved, and its result reaches the loop once acquisition has stopped, or after
  // run 0 has started when START follows the stop at once. Either way its run was loaded before
  // the reload at START, so it is no step to recover to.
  task automatic test_loop_after_stop();
    int last_run;
    int stopped_index;
    configure(8, 10, 24'h400000, 24'h400000);
    write_reg(REG_LOOP, 32'h00080F00);
    write_reg(REG_SETPOINT, 32'h0063_8000);
    data_mode = DATA_PEAK;
    peak_noise = 0;
    peak_ref = 100.0;
    peak_tgt = 180.0;
    peak_moved = 1'b0;
    acquisition_first = matched_records.size();
    command(CMD_START);
    enable_loop_from_run3(32'h00080F01);
    wait_run(5);
    stop_near_boundary(last_run);
    wait_stopped();
    drain_records();
    stopped_index = matched_records.size() - 1;
    if (int'(matched_records[stopped_index][0][15:0]) != last_run)
      fail($sformatf("last record before the stop is of run %0d, STOP came in run %0d",
                     matched_records[stopped_index][0][15:0], last_run));

    // START after the result of the last run has reached the loop
    acquisition_first = matched_records.size();
    command(CMD_START);
    for (int run = 1; run <= 4; run++) begin
      wait_run(run);
      move_peak();
    end
    wait_run_record(5);
    check_reload_after_start(stopped_index);

    // START as soon as STATUS shows the stop
    wait_run(9);
    stop_near_boundary(last_run);
    wait_stopped();
    stopped_index = matched_records.size();
    command(CMD_START);
    wait_records(1);
    if (int'(matched_records[stopped_index][0][15:0]) != last_run)
      fail($sformatf("first record after START is of run %0d, STOP came in run %0d",
                     matched_records[stopped_index][0][15:0], last_run));
    acquisition_first = matched_records.size();
    for (int run = 1; run <= 4; run++) begin
      wait_run(run);
      move_peak();
    end
    wait_run_record(5);
    if (result_cycle(stopped_index) <= start_cycle_of(0))
      fail($sformatf("the result of run %0d reaches the loop at cycle %0d, before run 0 starts at cycle %0d", last_run,
                     result_cycle(stopped_index), start_cycle_of(0)));
    check_reload_after_start(stopped_index);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  // step of the run after next from one result of a run with the integrator at a limit, at KP 15
  // and KI 0 in a window of 256 slots
  function automatic logic [23:0] step_from_limit(int run, longint integral, longint setpoint);
    longint e;
    e = (longint'(matched_records[record_of(run)][2][26:0]) - setpoint) & 64'hFFFFFF;
    if (e >= 64'sh800000) e -= 64'sh1000000;
    return 24'(64'sh400000 - ((e >>> 15) + ((integral + 256 * e) >>> 8)));
  endfunction

  // KI 0 with the reference 100 slots below the set point takes the step to 1.25 at the first
  // result and the integrator to its lower limit at the second, and the step must hold there.
  // From the limit, one result 120 slots above the set point gives a step inside the range, and
  // so does one 120 slots below it from the upper limit.
  task automatic test_loop_limits();
    int written;
    logic [23:0] expected;
    configure(8, 10, 24'h400000, 24'h400000);
    write_reg(REG_LOOP, 32'h00000F00);
    write_reg(REG_SETPOINT, 228 << 16);
    data_mode = DATA_PEAK;
    peak_noise = 0;
    peak_ref = 128.0;
    peak_tgt = 200.0;
    acquisition_first = matched_records.size();
    command(CMD_START);
    enable_loop_from_run3(32'h00000F01);
    wait_run_record(8);
    for (int run = 0; run <= 8; run++) begin
      note($sformatf("loop run %0d: step %h, lost %0d", run, step_of(run), lost_of(run)));
      if (step_of(run) != (run < 5 ? 24'h400000 : 24'h500000))
        fail($sformatf("run %0d has step %h, the integrator drives it to 500000 from run 5", run, step_of(run)));
    end

    loop_write(REG_SETPOINT, 8 << 16);
    written = cands.cands[0].run_index;
    wait_run_record(written + 4);
    expected = step_from_limit(written, -(64'sd1 << 31), 8 << 16);
    for (int run = written; run <= written + 4; run++) note($sformatf("loop run %0d: step %h", run, step_of(run)));
    if (step_of(written + 1) != 24'h500000 || step_of(written + 2) != expected)
      fail($sformatf("runs %0d and %0d have steps %h and %h, expected 500000 and %h from the lower limit", written + 1,
                     written + 2, step_of(written + 1), step_of(written + 2), expected));
    if (step_of(written + 3) != 24'h300000 || step_of(written + 4) != 24'h300000)
      fail($sformatf("runs %0d and %0d have steps %h and %h", written + 3, written + 4, step_of(written + 3),
                     step_of(written + 4)));

    loop_write(REG_SETPOINT, 248 << 16);
    written = cands.cands[0].run_index;
    wait_run_record(written + 2);
    expected = step_from_limit(written, 64'sd2147483647, 248 << 16);
    note($sformatf("loop run %0d: step %h", written + 2, step_of(written + 2)));
    if (step_of(written + 2) != expected)
      fail($sformatf("run %0d has step %h, expected %h from the upper limit", written + 2, step_of(written + 2),
                     expected));
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  task automatic wait_output_mid_packet(int lo, int hi, logic [3:0] kind);
    int guard;
    guard = 0;
    while (!(rx_packet.size() >= lo && rx_packet.size() <= hi && rx_packet[0][31:28] == kind)) begin
      @(posedge sys_clk);
      #(2.0);
      guard++;
      if (guard > 100000) begin
        fail("output never stopped inside a packet");
        break;
      end
    end
  endtask

  task automatic read_config_back();
    for (int a = REG_WINDOW; a <= REG_SETPOINT; a++) read_reg(a);
    wait_reads();
  endtask

  task automatic test_reset_core();
    int aborts;
    power_on();
    select_mode(1);
    configure(6, 32, 24'h400000, 24'h3F03F0);
    data_mode = DATA_RANDOM;
    bad_packet('{32'h3000_0000});
    write_reg(REG_ID, 0, 1'b1);
    command(CMD_START);
    wait_records(2);

    // core reset in the middle of a record, a read waiting through it
    out_ready_percent = 15;
    wait_output_mid_packet(1, 4, PKT_RECORD);
    aborts = aborts_seen;
    fork
      core_reset(200.0);
      begin
        #(50.0);
        read_reg(REG_WINDOW);
      end
    join
    wait_reads();
    out_ready_percent = 100;
    wait_sys(100);
    if (aborts_seen == aborts) fail("record cut by the core reset was not closed with the abort word");
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    read_config_back();

    configure(6, 32, 24'h400000, 24'h3F03F0);
    command(CMD_START);
    wait_records(2);
    command(CMD_STOP);
    wait_stopped();
    drain_records();

    // core reset in the middle of a dump
    out_ready_percent = 20;
    command(CMD_DUMP_TGT);
    wait_output_mid_packet(10, 40, PKT_DUMP);
    aborts = aborts_seen;
    core_reset(200.0);
    wait_ready();
    out_ready_percent = 100;
    wait_sys(100);
    if (aborts_seen == aborts) fail("dump cut by the core reset was not closed with the abort word");
    read_reg(REG_ID);
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    wait_reads();

    // no run since the reset, so every slot reads zero
    command(CMD_DUMP_REF);
    wait_dumps(1);
    wait_stopped();

    // Core resets swept in 3 ns steps after a DUMP command, so that they land before, in and
    // after the dump's first cycles. Nothing but the abort word may close what had started.
    for (int k = 0; k < 80; k++) begin
      command(k % 2 ? CMD_DUMP_REF : CMD_DUMP_TGT);
      #(3.0 * k + 0.7);
      core_reset(200.0);
      wait_ready();
    end
    wait_sys(200);
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    wait_reads();

    configure(6, 32, 24'h400000, 24'h3F03F0);
    command(CMD_START);
    wait_records(2);
    stop_and_dump();

    // Core resets with a record going out and a write cut between its words. fr_fast_clk stops
    // low within the reset and stays stopped after it, so pkt_in_ready must stay low until the
    // clock is back and the core is ready. The data word waits with valid high and must be taken
    // in the first cycle that ready allows.
    for (int round = 0; round < 3; round++) begin
      logic [31:0] value;
      bit          cut;
      configure(6, 32, 24'h400000, 24'h3F03F0);
      command(CMD_START);
      wait_records(1);
      out_ready_percent = 15;
      wait_output_mid_packet(1, 4, PKT_RECORD);
      value = 32'(rand64()) & 32'h07FFFFFF;
      write_reg(REG_SETPOINT, value, 1'b0, 1'b0);
      while (tx_words_sent == 0) @(posedge sys_clk);
      #(2.0 + 4.1 * round);
      cut = rx_packet.size() inside {[1:4]};
      aborts = aborts_seen;
      core_reset_held(200.0, urange(16, 48));
      wait_ready();
      @(posedge sys_clk);
      if (tx_done != tx_pushed) fail("data word not taken in the first cycle that pkt_in_ready allowed");
      out_ready_percent = 100;
      wait_sys(100);
      if (cut && aborts_seen == aborts) fail("record cut by the core reset was not closed with the abort word");
      read_reg(REG_STATUS, 32'h1F, 32'h10);
      read_config_back();
    end

    // core reset in the slow mode with fr_slow_clk stopped: the core must restart on fr_fast_clk alone
    select_mode(1);
    write_reg(REG_WEIGHT_REF, weights(-700, 1300));
    configure(6, 24, 24'h400000, 24'h3F03F0);
    command(CMD_START);
    wait_records(1);
    slow_hold = 1'b1;
    wait_sys(urange(5, 40));
    core_reset(200.0);
    wait_ready();
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    read_config_back();
    configure(6, 24, 24'h400000, 24'h3F03F0);
    command(CMD_START);
    wait_records(2);
    read_reg(REG_STATUS, 32'h17, 32'h11);
    wait_reads();
    slow_hold = 1'b0;
    stop_and_dump();
    reset_with_count(1'b1);
  endtask

  // Bad packets and a refused write before one reset, with a STATUS read waiting through it. The
  // read must be taken in the first cycle that pkt_in_ready allows.
  task automatic reset_with_count(bit core);
    int guard;
    in_gap_percent = 0;
    for (int i = 0; i < 3; i++) bad_packet('{32'h3000_0000});
    write_reg(REG_ID, 0, 1'b1);
    wait_sys(4);
    fork
      if (core) core_reset(200.0);
      else sys_reset(200.0);
      begin
        #(20.0);
        read_reg_nowait(REG_STATUS, core ? "first read after core_rst_n" : "first read after sys_rst_n");
      end
    join

    // pkt_in_ready is stable at the falling edge
    guard = 0;
    do begin
      @(negedge sys_clk);
      guard++;
    end while (pkt_in_ready !== 1'b1 && guard < 1000);
    @(posedge sys_clk);
    if (tx_done != tx_pushed) fail("read after the reset not taken in the first cycle that pkt_in_ready allowed");
    wait_reads();
    read_reg(REG_STATUS, 32'h0100FF00, 32'h0, core ? "second read after core_rst_n" : "second read after sys_rst_n");
    wait_reads();
  endtask

  task automatic test_reset_sys();
    power_on();
    configure(6, 32, 24'h400000, 24'h3F03F0);
    data_mode = DATA_RANDOM;
    bad_packet('{32'h3000_0000});
    write_reg(REG_ID, 0, 1'b1);
    command(CMD_START);
    wait_records(2);

    // sys reset with a record going out and a write coming in
    out_ready_percent = 15;
    wait_output_mid_packet(1, 4, PKT_RECORD);
    begin
      tx_packet_t p;
      tx_word_t   w[$];
      p = packet(PK_WRITE, REG_SETPOINT, 32'h1234);
      w.push_back(word({PKT_WRITE, 20'h0, 8'(REG_SETPOINT)}, 1'b0));
      w.push_back(word(32'h1234, 1'b1, 40));
      push_packet(p, w);
    end
    while (tx_words_sent == 0) @(posedge sys_clk);
    #(3.0);
    read_reg_nowait(REG_STATUS);
    sys_reset(200.0);
    wait_sent();
    wait_reads();
    read_config_back();
    out_ready_percent = 100;
    wait_records(2);

    // sys reset in the middle of a dump
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    out_ready_percent = 20;
    command(CMD_DUMP_TGT);
    wait_output_mid_packet(10, 40, PKT_DUMP);
    sys_reset(200.0);
    cands.forget_dumps();
    out_ready_percent = 100;
    wait_ready();
    wait_stopped();
    command(CMD_DUMP_TGT);
    wait_dumps(1);
    command(CMD_DUMP_REF);
    wait_dumps(1);
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    wait_reads();
    reset_with_count(1'b0);

    reset_behind_record();
    reset_behind_response();
    reset_before_header();
    reset_dump_behind_record();
    reset_after_last_word();
  endtask

  function automatic void stall_on(logic [3:0] kind, int run = -1);
    stall_kind = kind;
    stall_run = run;
    stalled = 1'b0;
  endfunction

  function automatic void stall_off();
    stall_kind = 4'h0;
    stalled = 1'b0;
  endfunction

  task automatic wait_stall();
    longint start;
    start = core_cycle;
    while (!stalled) begin
      @(posedge sys_clk);
      if (core_cycle - start > 20000) begin
        fail("no packet to stall on");
        break;
      end
    end
  endtask

  // The records received from matched_records[first] on are the runs from `run` on, and none
  // counts a drop.
  function automatic void check_records_from(string what, int first, int run, int count);
    for (int k = 0; k < count; k++) begin
      record_t r;
      if (first + k >= matched_records.size()) begin
        miss($sformatf("%s: %0d records after sys_rst_n, expected runs %0d to %0d", what, k, run, run + count - 1));
        return;
      end
      r = matched_records[first + k];
      if (int'(r[0][15:0]) != run + k || r[0][23:16] != 0)
        miss($sformatf("%s: record %0d after sys_rst_n is of run %0d and counts %0d dropped, expected run %0d and none",
                       what, k + 1, r[0][15:0], r[0][23:16], run + k));
    end
  endfunction

  // Runs of 384 cycles. The host stalls on a record header until the next run's record waits
  // behind it, about 1.3 runs, and sys_rst_n then falls. The stalled record is lost, and the two
  // after it must come out whole.
  task automatic reset_behind_record();
    int first;
    int held;
    configure(7, 6, 24'h400000, 24'h400000);
    data_mode = DATA_RANDOM;
    out_ready_percent = 100;
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(1);
    clip_align();
    held = int'(matched_records[$][0][15:0]) + 2;
    stall_on(PKT_RECORD, held);
    wait_stall();
    wait_core(500);
    first = matched_records.size();
    sys_reset(200.0);
    stall_off();
    wait_run_record(held + 2);
    check_records_from("record header stalled", first, held + 1, 2);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  // A read response stalled at the port with a whole record written behind it. The response may
  // be lost at sys_rst_n, the record may not.
  task automatic reset_behind_response();
    int first;
    int next;
    configure(6, 32, 24'h400000, 24'h400000);
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(1);
    clip_align();
    wait_run_start();
    wait_core(450);
    stall_on(PKT_RESP);
    read_reg(REG_WINDOW);
    wait_stall();
    wait_run_start();
    wait_core(450);
    first = matched_records.size();
    next = int'(matched_records[$][0][15:0]) + 1;
    sys_reset(200.0);
    stall_off();
    wait_run_record(next + 1);
    check_records_from("read response stalled", first, next, 2);
    command(CMD_STOP);
    wait_stopped();
    drain_records();
  endtask

  // One run after START and STOP. The host stalls on its record header and DUMP writes the window
  // behind it until the result FIFO is full. At sys_rst_n the record is lost and the dump must
  // come out whole.
  task automatic reset_dump_behind_record();
    longint goal;
    int     guard;
    configure(6, 16, 24'h400000, 24'h400000);
    acquisition_first = matched_records.size();
    stall_on(PKT_RECORD);
    command(CMD_START);
    wait_core(200);
    command(CMD_STOP);
    wait_stall();
    command(CMD_DUMP_TGT);
    wait_sys(200);
    sys_reset(200.0);
    stall_off();
    cands.forget_record();
    lenient_drop = 1'b0;
    goal = dumps_seen + 1;
    guard = 0;
    while (dumps_seen < goal && guard < 2000) begin
      @(posedge sys_clk);
      guard++;
    end
    if (dumps_seen < goal) fail("dump written behind a record header stalled at sys_rst_n never came out");
    wait_stopped();
  endtask

  // Runs of 384 cycles with the host always ready. sys_rst_n falls 0 to 440 ns before a record
  // header is due at the port, measured from the run's end. A reset whose sys-side assertion
  // comes before the header is shown must leave the record whole, and a record lost to a later one
  // is not counted as dropped.
  task automatic reset_before_header();
    realtime latency;
    realtime latency_min;
    realtime latency_max;
    realtime due;
    realtime lead;
    int      ended;
    configure(7, 6, 24'h400000, 24'h400000);
    data_mode = DATA_RANDOM;
    out_ready_percent = 100;
    acquisition_first = matched_records.size();
    command(CMD_START);
    wait_records(1);
    clip_align();

    // run end to record header
    latency_min = 1.0e9;
    latency_max = 0.0;
    for (int k = 0; k < 4; k++) begin
      wait_run_start();
      ended = cands.cands[0].run_index - 1;
      due = run_start_at;
      wait_run_record(ended);
      latency = header_at[ended] - due;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
    end
    note($sformatf("record header taken %0.1f to %0.1f ns after its run's end", latency_min, latency_max));

    for (int step = 0; step <= 55; step++) begin
      lead = 8.0 * step;
      wait_run_start();
      ended = cands.cands[0].run_index - 1;
      due = run_start_at + latency_min;
      #(due - lead - $realtime);
      sys_reset(200.0);
      #(due + 600.0 - $realtime);
      if (lead >= 5.0 * sys_period + latency_max - latency_min && record_of(ended) < 0)
        miss($sformatf("no record of run %0d, whose header was due %0.1f ns after sys_rst_n fell", ended, lead));
    end
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    for (int i = acquisition_first; i < matched_records.size(); i++)
      if (matched_records[i][0][23:16] != 0)
        miss($sformatf("record of run %0d counts %0d dropped, with the host always ready", matched_records[i][0][15:0],
                       matched_records[i][0][23:16]));
  endtask

  // sys_rst_n falls 0 to 16 ns after the sys_clk edge at which the port took the last word of a
  // write or command, which must take effect.
  task automatic reset_after_last_word();
    configure(6, 16, 24'h400000, 24'h400000);
    for (int offset = 0; offset <= 16; offset++) begin
      string  when;
      int     tries;
      longint goal;
      int     guard;
      when = $sformatf("with sys_rst_n %0d ns after its last word", offset);

      write_reg(REG_FRAMES, 32'h40 + offset);
      #(1.0 * offset);
      sys_reset(200.0);
      wait_ready();
      read_reg(REG_FRAMES, 32'hFF, 32'h0, {"FRAMES written ", when});
      wait_reads();
      write_reg(REG_FRAMES, 15);

      command(eff_mode ? CMD_SELECT_FAST : CMD_SELECT_SLOW);
      #(1.0 * offset);
      sys_reset(200.0);
      wait_ready();
      tries = 0;
      do begin
        read_reg(REG_STATUS);
        wait_reads();
        tries++;
      end while ((last_read & 32'h6) != {29'b0, 1'b0, 1'(eff_mode), 1'b0} && tries < 40);
      if (tries >= 40) fail($sformatf("SELECT %s: STATUS %h", when, last_read));

      command(CMD_START);
      #(1.0 * offset);
      sys_reset(200.0);
      wait_ready();
      tries = 0;
      do begin
        read_reg(REG_STATUS);
        wait_reads();
        tries++;
      end while (!last_read[0] && tries < 40);
      if (tries >= 40) fail($sformatf("START %s: STATUS %h", when, last_read));

      wait_core(100);
      command(CMD_STOP);
      #(1.0 * offset);
      sys_reset(200.0);
      wait_ready();
      tries = 0;
      do begin
        read_reg(REG_STATUS);
        wait_reads();
        tries++;
      end while (last_read[0] && tries < 400);
      if (tries >= 400) fail($sformatf("STOP %s: STATUS %h", when, last_read));
      drain_records();

      command(offset % 2 ? CMD_DUMP_REF : CMD_DUMP_TGT);
      #(1.0 * offset);
      sys_reset(200.0);
      wait_ready();
      goal = dumps_seen + 1;
      guard = 0;
      while (dumps_seen < goal && guard < 2000) begin
        @(posedge sys_clk);
        guard++;
      end
      if (dumps_seen < goal) fail($sformatf("DUMP %s: no dump packet", when));
      wait_stopped();
    end
  endtask

  task automatic read_reg_nowait(int addr, string what = "");
    tx_packet_t p;
    tx_word_t   w[$];
    p = packet(PK_READ, addr, 0);
    p.what = what;
    w.push_back(word({PKT_READ, 20'h0, 8'(addr)}, 1'b1));
    push_packet(p, w);
  endtask

  task automatic test_reset_both();
    // from whatever state the simulator starts in
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    garbage = 1'b1;
    data_mode = DATA_RANDOM;
    wait_sys(urange(30, 120));
    #(0.1 * urange(0, 150));
    core_rst_n = 1'b0;
    sys_rst_n = 1'b0;
    garbage = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_out_ready = 1'b0;
    #(200.0);
    core_rst_n = 1'b1;
    sys_rst_n = 1'b1;
    core_release = $realtime;
    sys_release = $realtime;
    core_ready_check = 1'b1;
    host_ready = 1'b1;
    rx_quiet = 1'b1;
    wait_sys(100);
    rx_quiet = 1'b0;
    wait_ready();
    read_reg(REG_ID);
    read_reg(REG_STATUS, 32'h1F, 32'h10);
    read_config_back();

    // resets in each cycle of a configuration transfer
    for (int k = 0; k < 10; k++) begin
      for (int v = 0; v < 3; v++) begin
        logic [31:0] value;
        value = 32'(rand64()) & 32'h07FFFFFF;
        write_reg(REG_SETPOINT, value);
        if (k > 0) wait_sys(k);
        #(0.1 * urange(0, 150));
        case (v)
          0: core_reset(200.0);
          1: sys_reset(200.0);
          default: fork
            core_reset(200.0);
            sys_reset(200.0);
          join
        endcase
        wait_ready();

        // A write taken just before core_rst_n fell can still wait in the parser when the reset
        // reaches the sys side, and it then completes after the reset.
        if (v != 1 && k < 2) begin
          read_either(REG_SETPOINT, regs.value[REG_SETPOINT], value);
          wait_reads();
          write_reg(REG_SETPOINT, value);
        end
        read_reg(REG_SETPOINT, 32'h0, 32'h0, $sformatf("SETPOINT written %0d sys_clk cycles before %0s", k,
                                                        v == 0 ? "core_rst_n" : v == 1 ? "sys_rst_n" : "both resets"));
        read_reg(REG_FRAMES);
        read_reg(REG_STATUS, 32'h1F, 32'h10);
        wait_reads();
      end
    end

    configure(6, 32, 24'h400000, 24'h3F03F0);
    command(CMD_START);
    wait_records(2);
    stop_and_dump();
  endtask

  task automatic test_packets();
    int dropped_before;
    power_on();
    configure(6, 32, 24'h400000, 24'h3F03F0);
    data_mode = DATA_RANDOM;
    in_gap_percent = 30;
    out_ready_percent = 50;
    command(CMD_START);
    wait_core(50);
    for (int a = 0; a < REG_COUNT; a++) read_reg(a, a == REG_STATUS ? 32'h1 : 32'h0, 32'h1);
    read_reg('h0C);
    read_reg('h55);
    read_reg('hFF);
    wait_reads();
    wait_records(2);

    // bad packets
    bad_packet('{32'h3000_0005});
    bad_packet('{32'h1000_1003, 32'h7});
    bad_packet('{32'h1000_0004});
    bad_packet('{32'h1000_0004, 32'h5, 32'h6});
    bad_packet('{32'h2000_0003, 32'h0});
    bad_packet('{32'h2100_0000});
    bad_packet('{32'h0000_0000}, 2);
    read_reg(REG_STATUS);
    read_config_back();

    // result FIFO full
    drops_allowed = 1'b1;
    dropped_before = max_dropped;
    out_ready_percent = 0;
    wait_core(10 * 1050);
    out_ready_percent = 100;
    wait_records(7);
    if (max_dropped == 0) fail("no record was dropped with the result FIFO full");

    // reads while records go out
    out_ready_percent = 50;
    for (int i = 0; i < 16; i++) begin
      read_reg(urange(0, 12), 32'h0, 32'h0);
      wait_sys(urange(0, 200));
    end
    wait_reads();

    // packets during a switch
    wait_clear_of_boundary(150);
    command(CMD_SELECT_SLOW);
    read_reg(REG_WINDOW);
    write_reg(REG_SHIFT, 32'h0000_0709);
    read_reg(REG_SHIFT);
    read_reg(REG_STATUS, 32'h0, 32'h0);
    wait_reads();
    wait_records(2);

    // bad packet count saturates, and a read returns 255 and clears it
    in_gap_percent = 0;
    for (int i = 0; i < 256; i++) bad_packet('{32'h4000_0000});
    if (regs.bad_packets != 255) fail("testbench bad packet count");
    read_reg(REG_STATUS, 32'h0000FF00, 32'h0000FF00, "read of the saturated count");
    read_reg(REG_STATUS, 32'h0000FF00, 32'h0, "read after the saturated count");
    wait_reads();

    // Bad packets on both sides of a clearing read, each taken in the first cycle that
    // pkt_in_ready allows. The read is a single word and the port takes one word per edge, so a
    // bad packet's last word can never be taken with it; these are the nearest cases.
    bad_packet('{32'h4000_0000});
    bad_packet('{32'h3000_0001}, 0, 1'b0);
    read_reg_nowait(REG_STATUS, "bad packet just before the clearing read");
    bad_packet('{32'h3000_0002}, 0, 1'b0);
    wait_sent();
    note($sformatf("clearing read %0d sys cycles after a bad packet, next bad packet %0d cycles after the read",
                   read_after_bad, bad_after_read));
    read_reg(REG_STATUS, 32'h0000FF00, 32'h00000100, "bad packet just after the clearing read");
    wait_reads();

    // dumps into a full result FIFO: the host stops reading, then takes a word now and then
    command(CMD_STOP);
    wait_stopped();
    drain_records();
    out_ready_percent = 0;
    command(CMD_DUMP_TGT);
    wait_sys(400);
    out_ready_percent = 6;
    wait_dumps(1);
    wait_stopped();
    out_ready_percent = 0;
    command(CMD_DUMP_REF);
    wait_sys(300);
    out_ready_percent = 3;
    wait_dumps(1);
    out_ready_percent = 100;
    wait_stopped();
  endtask

  task automatic test_config();
    logic [31:0] writes[12];
    logic [31:0] refusals[$][2];
    power_on();
    for (int a = 0; a < REG_COUNT; a++) read_reg(a, a == REG_STATUS ? 32'h1F : 32'h0, 32'h10);
    read_reg('h0C);
    read_reg('h40);
    read_reg('hFF);
    wait_reads();

    // unlisted bits read as zero
    write_reg(REG_WINDOW, 32'hFFFF_FFF7);
    write_reg(REG_FRAMES, 32'hFFFF_FF13);
    write_reg(REG_STEP_FAST, 32'hFF45_1EB8);
    write_reg(REG_STEP_SLOW, 32'hAA3C_0000);
    write_reg(REG_WEIGHT_TGT, 32'hF123_F456);
    write_reg(REG_WEIGHT_REF, 32'h7FFF_8001);
    write_reg(REG_SHIFT, 32'hFFFF_F9F7);
    write_reg(REG_LOOP, 32'h1234_5678);
    write_reg(REG_SETPOINT, 32'hFFFF_FFFF);
    read_config_back();

    // refused writes and commands
    refusals = '{'{REG_ID, 32'h0}, '{REG_STATUS, 32'h1F}, '{'h0C, 32'h1}, '{'h80, 32'h1},
                 '{REG_WINDOW, 32'd5}, '{REG_WINDOW, 32'd12}, '{REG_WINDOW, 32'd0},
                 '{REG_STEP_FAST, 32'h2FFFFF}, '{REG_STEP_FAST, 32'h500001}, '{REG_STEP_SLOW, 32'hFFFFFF},
                 '{REG_COMMAND, 32'd0}, '{REG_COMMAND, 32'd7}, '{REG_COMMAND, 32'hF}, '{REG_COMMAND, CMD_STOP}};
    foreach (refusals[i]) begin
      write_reg(refusals[i][0], refusals[i][1], 1'b1);
      read_reg(REG_STATUS);
      read_reg(REG_STATUS);
      if (refusals[i][0] < REG_COUNT && refusals[i][0] != REG_COMMAND) read_reg(refusals[i][0]);
      wait_reads();
    end

    // one read returns the refused flag and the bad packet count, and clears both
    bad_packet('{32'h3000_0000});
    bad_packet('{32'h1000_0004});
    write_reg(REG_ID, 0, 1'b1);
    read_reg(REG_STATUS, 32'h0100FF00, 32'h01000200, "refused flag and count together");
    read_reg(REG_STATUS, 32'h0100FF00, 32'h0, "read after the refused flag and count");
    wait_reads();

    // START right after the writes takes all of them
    data_mode = DATA_RANDOM;
    write_reg(REG_WINDOW, 7);
    write_reg(REG_FRAMES, 19);
    write_reg(REG_STEP_FAST, 24'h451EB8);
    write_reg(REG_WEIGHT_TGT, weights(urange(-2048, 2047), urange(-2048, 2047)));
    write_reg(REG_WEIGHT_REF, weights(urange(-2048, 2047), urange(-2048, 2047)));
    write_reg(REG_SHIFT, 32'h0000_0A09);
    command(CMD_START);
    wait_core(100);
    command(CMD_START, 1'b1);
    command(CMD_DUMP_TGT, 1'b1);
    read_reg(REG_STATUS, 32'h1, 32'h1);
    wait_reads();

    // written during a run: applies from the next run, or around the boundary either way
    wait_run_start();
    wait_core(200);
    write_reg(REG_WEIGHT_TGT, weights(urange(-2048, 2047), urange(-2048, 2047)));
    write_reg(REG_SHIFT, 32'h0000_0B08);
    write_reg(REG_WINDOW, 6);
    write_reg(REG_FRAMES, 39);
    wait_run_start();
    wait_core(100);
    while (cands.cycles_to_boundary(4000) > 45) wait_core(4);
    write_reg(REG_WEIGHT_REF, weights(urange(-2048, 2047), urange(-2048, 2047)));
    wait_run_start(2);
    stop_and_dump();
  endtask

  task automatic run_test();
    case (test_name)
      "workload":      test_workload(1'b0);
      "workload_slow": test_workload(1'b1);
      "switch":        test_switch();
      "slip_low":      test_slip_low();
      "slip_high":     test_slip_high();
      "fit":           test_fit();
      "loop":          test_loop();
      "reset_core":    test_reset_core();
      "reset_sys":     test_reset_sys();
      "reset_both":    test_reset_both();
      "packets":       test_packets();
      "config":        test_config();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_reads();
    resolve_records();
    if (dut_records.size() > 0) fail("records left that the model cannot explain");
    if (cands.cands[0].timing_open != "")
      fail($sformatf("outcome left open by the Interface: %s", cands.cands[0].timing_open));
    note($sformatf("%0d records and %0d dumps checked, %0d core cycles, at most %0d model candidates",
                   records_seen, dumps_seen, core_cycle, cands.peak_count));
    if (errors > 0) fail($sformatf("%0d checks failed", errors));
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // the main block sets the limit of its test at time 0
  initial begin : watchdog
    #(1.0);
    #(watchdog_ns);
    fail("watchdog");
  end

  initial begin : main
    string s;
    if ($value$plusargs("test=%s", s)) test_name = s;
    if ($value$plusargs("period_ns=%f", fast_period)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if ($test$plusargs("trace")) model_trace = 1'b1;
    if (test_name == "loop") watchdog_ns = 16.0e6;
    rng = rng ^ (64'h9E3779B97F4A7C15 * (seed + 1));
    model_selftest();
    fork
      run_test();
    join_none
  end

endmodule
