// Reference model of the LOS engine for the top-level testbench
package los_model_pkg;

  parameter int FIT_HALF_WIDTH = 1;

  // register map
  localparam int REG_ID         = 'h00;
  localparam int REG_STATUS     = 'h01;
  localparam int REG_COMMAND    = 'h02;
  localparam int REG_WINDOW     = 'h03;
  localparam int REG_FRAMES     = 'h04;
  localparam int REG_STEP_FAST  = 'h05;
  localparam int REG_STEP_SLOW  = 'h06;
  localparam int REG_WEIGHT_TGT = 'h07;
  localparam int REG_WEIGHT_REF = 'h08;
  localparam int REG_SHIFT      = 'h09;
  localparam int REG_LOOP       = 'h0A;
  localparam int REG_SETPOINT   = 'h0B;
  localparam int REG_COUNT      = 12;

  localparam logic [31:0] ID_VALUE = 32'h4C4F5302;

  // commands
  localparam int CMD_START       = 1;
  localparam int CMD_STOP        = 2;
  localparam int CMD_DUMP_TGT    = 3;
  localparam int CMD_DUMP_REF    = 4;
  localparam int CMD_SELECT_FAST = 5;
  localparam int CMD_SELECT_SLOW = 6;

  // packet headers
  localparam logic [3:0] PKT_WRITE  = 4'h1;
  localparam logic [3:0] PKT_READ   = 4'h2;
  localparam logic [3:0] PKT_RECORD = 4'h8;
  localparam logic [3:0] PKT_RESP   = 4'h9;
  localparam logic [3:0] PKT_DUMP   = 4'hA;
  localparam logic [31:0] ABORT_WORD = 32'hE000_0000;

  localparam logic [23:0] STEP_MIN = 24'h300000;
  localparam logic [23:0] STEP_MAX = 24'h500000;

  // A configuration write or command is sure to have reached the core this many core cycles
  // after its last word was accepted. Inside that window the model keeps both outcomes.
  localparam int LANDING_CYCLES = 64;

  // A run's result reaches the loop this many core cycles after the cycle of the run's last pulse.
  // The Interface gives only some 280; this is the design's figure, on which the cases of a result
  // in the same cycle as a run start rest.
  localparam int RESULT_LATENCY = 289;

  typedef logic [5:0][31:0] record_t;

  // a reference result on its way to the loop
  typedef struct packed {
    longint      serial;
    longint      due;
    bit          found;
    logic [26:0] position;
    logic [23:0] step;
  } loop_result_t;

  bit model_trace = 0;

  typedef enum logic [2:0] {EV_WRITE, EV_STOP, EV_SELECT} event_kind_t;

  typedef struct packed {
    event_kind_t kind;
    logic [7:0]  addr;
    logic [31:0] data;
    longint      accept;
    longint      restart_from;
    longint      restart_to;
  } core_event_t;

  // core copy of the configuration registers
  typedef struct packed {
    logic [3:0]  window_log2;
    logic [7:0]  frames_m1;
    logic [23:0] step_fast;
    logic [23:0] step_slow;
    logic [23:0] weight_tgt;
    logic [23:0] weight_ref;
    logic [3:0]  shift_tgt;
    logic [3:0]  shift_ref;
    logic        loop_enable;
    logic [3:0]  kp;
    logic [3:0]  ki;
    logic [26:0] setpoint;
  } core_config_t;

  function automatic core_config_t config_reset();
    core_config_t c;
    c.window_log2 = 4'd11;
    c.frames_m1   = 8'd15;
    c.step_fast   = 24'h400000;
    c.step_slow   = 24'h400000;
    c.weight_tgt  = {12'h100, 12'h100};
    c.weight_ref  = {12'h100, 12'h100};
    c.shift_tgt   = 4'd8;
    c.shift_ref   = 4'd8;
    c.loop_enable = 1'b0;
    c.kp          = 4'd11;
    c.ki          = 4'd15;
    c.setpoint    = '0;
    return c;
  endfunction

  function automatic void config_write(ref core_config_t c, input int addr, input logic [31:0] data);
    case (addr)
      REG_WINDOW:     c.window_log2 = data[3:0];
      REG_FRAMES:     c.frames_m1 = data[7:0];
      REG_STEP_FAST:  c.step_fast = data[23:0];
      REG_STEP_SLOW:  c.step_slow = data[23:0];
      REG_WEIGHT_TGT: c.weight_tgt = {data[27:16], data[11:0]};
      REG_WEIGHT_REF: c.weight_ref = {data[27:16], data[11:0]};
      REG_SHIFT: begin
        c.shift_tgt = data[3:0];
        c.shift_ref = data[11:8];
      end
      REG_LOOP: begin
        c.loop_enable = data[0];
        c.kp = data[11:8];
        c.ki = data[19:16];
      end
      REG_SETPOINT:   c.setpoint = data[26:0];
      default: ;
    endcase
  endfunction

  // hashing for candidate merging
  function automatic longint mix(longint h, longint v);
    longint x;
    x = (h ^ v) * 64'h100000001B3;
    x = x ^ (x >> 29);
    return x * 64'hBF58476D1CE4E5B9;
  endfunction

  // point arithmetic
  function automatic int sample_of(logic [47:0] bus, int k);
    return int'($signed(bus[12*k +: 12]));
  endfunction

  // v before narrowing
  function automatic longint gate_value(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
    longint w0;
    longint w1;
    w0 = longint'($signed(weight[11:0]));
    w1 = longint'($signed(weight[23:12]));
    return (w0 * s0 + w1 * s1) >>> shift;
  endfunction

  function automatic int narrow16(longint v);
    if (v > 32767) return 32767;
    if (v < -32768) return -32768;
    return int'(v);
  endfunction

  function automatic int gate_point(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
    return narrow16(gate_value(s0, s1, weight, shift));
  endfunction

  // the point and whether it was saturated; the limits themselves are not
  function automatic int gate_point_clipped(int s0, int s1, logic [23:0] weight, logic [3:0] shift, output bit clipped);
    longint v;
    v = gate_value(s0, s1, weight, shift);
    clipped = narrow16(v) != v;
    return narrow16(v);
  endfunction

  function automatic bit gate_clipped(int s0, int s1, logic [23:0] weight, logic [3:0] shift);
    bit clipped;
    void'(gate_point_clipped(s0, s1, weight, shift, clipped));
    return clipped;
  endfunction

  function automatic int sat32(longint v);
    if (v > 64'sd2147483647) return 32'sh7FFFFFFF;
    if (v < -64'sd2147483648) return 32'sh80000000;
    return int'(v);
  endfunction

  // loop error: the low 16 + W bits of the distance from the set point, read as signed
  function automatic longint loop_error(logic [26:0] position, logic [26:0] setpoint, logic [3:0] window_log2);
    longint span;
    longint e;
    span = 64'sd1 << (16 + window_log2);
    e = (longint'(position) - longint'(setpoint)) & (span - 1);
    if (e >= span / 2) e -= span;
    return e;
  endfunction

  // integrator with eight fraction bits below the step LSB
  function automatic longint loop_integrate(longint integ, longint e, logic [3:0] ki);
    return sat32(integ + ((256 * e) >>> ki));
  endfunction

  function automatic logic [23:0] loop_step_of(logic [23:0] base, longint e, longint integ, logic [3:0] kp);
    longint next;
    next = longint'(base) - ((e >>> kp) + (integ >>> 8));
    if (next < longint'(STEP_MIN)) next = STEP_MIN;
    if (next > longint'(STEP_MAX)) next = STEP_MAX;
    return 24'(next);
  endfunction

  // peak fit
  typedef struct {
    bit     hit;
    int     m;
    longint d;
    bit     filled;
  } fit_result_t;

  function automatic void fit_constants(int h, output longint k1, output longint k2);
    case (h)
      1: begin k1 = 1;  k2 = 2;  end
      2: begin k1 = 21; k2 = 10; end
      3: begin k1 = 9;  k2 = 2;  end
      default: begin k1 = 77; k2 = 10; end
    endcase
  endfunction

  // sums and counts hold offsets -2h..2h at index j+2h; offsets outside the mirror read as not hit
  function automatic fit_result_t fit_snapshot(int h, longint sums[], int counts[]);
    fit_result_t r;
    longint avg[];
    bit has[];
    int span;
    longint s1;
    longint s2;
    longint k1;
    longint k2;
    longint y;
    longint num;
    span = 4 * h + 1;
    avg = new[span];
    has = new[span];
    for (int i = 0; i < span; i++) begin
      has[i] = counts[i] != 0;
      avg[i] = has[i] ? (16 * sums[i]) / counts[i] : 0;
    end
    r.hit = 0;
    r.m = 0;
    r.d = 0;
    r.filled = 0;
    for (int i = 0; i < span; i++) begin
      if (has[i] && (!r.hit || avg[i] > avg[r.m + 2 * h])) begin
        r.hit = 1;
        r.m = i - 2 * h;
      end
    end
    if (!r.hit) return r;

    s1 = 0;
    s2 = 0;
    for (int x = -h; x <= h; x++) begin
      int i;
      i = r.m + x + 2 * h;
      y = 0;
      if (i < 0 || i >= span) begin
        r.filled = 1;
      end else if (has[i]) begin
        y = avg[i];
      end else begin
        bit left;
        bit right;
        r.filled = 1;
        left = i > 0 && has[i-1];
        right = i < span - 1 && has[i+1];
        if (left && right) y = (avg[i-1] + avg[i+1]) / 2;
        else if (left) y = avg[i-1];
        else if (right) y = avg[i+1];
      end
      s1 += x * y;
      s2 += (3 * x * x - h * (h + 1)) * y;
    end
    fit_constants(h, k1, k2);
    if (s2 < 0 && r.m >= -h && r.m <= h) begin
      num = -k1 * s1 * 65536;
      r.d = num / (k2 * s2);
    end
    if (r.d > 65536) r.d = 65536;
    if (r.d < -65536) r.d = -65536;
    return r;
  endfunction

  function automatic int wrap_mod(longint v, longint m);
    longint r;
    r = v % m;
    if (r < 0) r += m;
    return int'(r);
  endfunction

  // slot window of one run, both channels
  class los_window;
    int     length;
    int     tgt[2048];
    int     refr[2048];
    int     count[2048];
    longint content_hash;

    function new(int length);
      this.length = length;
      content_hash = 0;
      for (int i = 0; i < 2048; i++) begin
        tgt[i] = 0;
        refr[i] = 0;
        count[i] = 0;
      end
    endfunction

    function los_window copy();
      los_window w;
      w = new this;
      return w;
    endfunction
  endclass

  class los_dump;
    int        channel;
    los_window window;
  endclass

  // what a record was made from, for the throughput figure and messages
  typedef struct packed {
    longint serial;
    longint first_pulse;
    longint first_cycle;
    longint epoch;
    int     length;
    int     start_offset;
  } record_meta_t;

  // one possible state of the core, driven cycle by cycle from the converter data
  class los_core_model;
    int           mode;
    core_config_t pend;
    core_config_t act;
    bit           step_dirty;

    bit     running;
    bit     stopping;
    bit     waiting;
    longint wait_from;
    longint wait_to;
    bit     first_pulse;
    longint epoch;
    longint start_cycle;
    longint command_cycle;
    int     start_offset;

    longint      phase;
    longint      prev_floor;
    longint      pulse_index;
    int          frame;
    int          run_index;
    longint      run_serial;
    logic [23:0] step;
    int          points;
    bit          clip_tgt;
    bit          clip_ref;
    longint      run_first_pulse;
    longint      run_first_cycle;
    int          centre[2];
    bit          has_centre;
    int          track_slot[2];
    int          track_value[2];
    bit          track_valid[2];
    bit          prev_track_valid;
    int          prev_track_slot[2];
    los_window   cur;
    los_window   last;
    longint      cur_hash;

    logic [23:0] base_step;
    logic [23:0] loop_step;
    longint      integ;
    longint      reload_serial;
    int          lost_count;
    bit          recovery_due;
    logic [23:0] good_step;
    bit          good_found;
    loop_result_t results[$];
    string       timing_open;

    record_t      records[$];
    record_meta_t metas[$];
    string        details[$];
    los_dump      dumps[$];
    core_event_t  inflight[$];

    longint cycle_now;
    bit     touched;
    int     odd_boundaries;

    function new();
      reset();
    endfunction

    function void reset();
      mode = 0;
      pend = config_reset();
      act = pend;
      step_dirty = 0;
      running = 0;
      stopping = 0;
      waiting = 0;
      first_pulse = 0;
      epoch = 0;
      phase = 0;
      prev_floor = 0;
      pulse_index = 0;
      frame = 0;
      run_index = 0;
      run_serial = 0;
      step = pend.step_fast;
      points = 0;
      clip_tgt = 0;
      clip_ref = 0;
      has_centre = 0;
      prev_track_valid = 0;
      cur = null;
      // no run since the reset: a dump reads every slot of the reset window as zero
      last = new(1 << pend.window_log2);
      cur_hash = 0;
      base_step = pend.step_fast;
      loop_step = pend.step_fast;
      integ = 0;
      reload_serial = 0;
      lost_count = 0;
      recovery_due = 0;
      good_step = pend.step_fast;
      good_found = 0;
      results.delete();
      timing_open = "";
      records.delete();
      metas.delete();
      dumps.delete();
      inflight.delete();
      odd_boundaries = 0;
    endfunction

    function los_core_model clone(bit keep_window);
      los_core_model c;
      c = new this;
      if (keep_window && cur != null) c.cur = cur.copy();
      return c;
    endfunction

    function logic [23:0] cfg_step(int m);
      return m != 0 ? pend.step_slow : pend.step_fast;
    endfunction

    // events from the packet side
    function void post(core_event_t e);
      inflight.push_back(e);
    endfunction

    function void apply_event(core_event_t e);
      touched = 1;
      case (e.kind)
        EV_WRITE: begin
          config_write(pend, e.addr, e.data);
          if (!pend.loop_enable) lost_count = 0;
          if ((e.addr == REG_STEP_FAST && mode == 0) || (e.addr == REG_STEP_SLOW && mode == 1))
            step_dirty = 1;
        end
        EV_STOP: begin
          if (running && !waiting) stopping = 1;
        end
        EV_SELECT: begin
          if (e.data != mode) begin
            mode = e.data;
            if (running) begin
              cur = null;
              stopping = 0;
              waiting = 1;
              command_cycle = e.accept;
              wait_from = e.restart_from;
              wait_to = e.restart_to;
            end
          end
        end
        default: ;
      endcase
    endfunction

    function void apply_first(int n);
      for (int i = 0; i < n; i++) apply_event(inflight.pop_front());
    endfunction

    // START: every write accepted before it is in effect, run 0 starts inside the window
    function void accept_start(longint accept, longint from, longint to);
      command_cycle = accept;
      while (inflight.size() > 0) apply_event(inflight.pop_front());
      running = 1;
      stopping = 0;
      waiting = 1;
      wait_from = from;
      wait_to = to;
    endfunction

    function void start_run0();
      waiting = 0;
      first_pulse = 1;
      epoch++;
      start_cycle = cycle_now;
      start_offset = int'(cycle_now - command_cycle);
      phase = 0;
      prev_floor = 0;
      pulse_index = 0;
      run_index = 0;
      has_centre = 0;
      prev_track_valid = 0;
      begin_run(1);
    endfunction

    function void begin_run(bit first);
      act.window_log2 = pend.window_log2;
      act.frames_m1 = pend.frames_m1;
      act.weight_tgt = pend.weight_tgt;
      act.weight_ref = pend.weight_ref;
      act.shift_tgt = pend.shift_tgt;
      act.shift_ref = pend.shift_ref;
      run_serial++;
      if (!first) run_index = (run_index + 1) & 16'hFFFF;
      // A recovery alone goes back to the step of the last found result since the last reload.
      if (first || step_dirty || recovery_due) begin
        base_step = cfg_step(mode);
        loop_step = base_step;
        integ = 0;
        if (recovery_due && !first && !step_dirty && good_found) begin
          loop_step = good_step;
          integ = 256 * (longint'(base_step) - longint'(good_step));
        end
        reload_serial = run_serial;
        lost_count = 0;
        good_found = 0;
      end
      step_dirty = 0;
      recovery_due = 0;
      step = first ? base_step : loop_step;
      frame = 0;
      points = 0;
      clip_tgt = 0;
      clip_ref = 0;
      run_first_pulse = pulse_index;
      run_first_cycle = cycle_now;
      has_centre = prev_track_valid;
      centre[0] = prev_track_valid ? prev_track_slot[0] : 0;
      centre[1] = prev_track_valid ? prev_track_slot[1] : 0;
      track_valid[0] = 0;
      track_valid[1] = 0;
      cur = new(1 << act.window_log2);
      cur_hash = mix(64'h5A5A, act.window_log2);
    endfunction

    string detail;

    function void channel_result(int ch, output logic [26:0] pos, output bit lost, output bit filled);
      int          h;
      int          len;
      longint      sums[];
      int          counts[];
      fit_result_t r;
      int          distance;
      int          c;
      h = FIT_HALF_WIDTH;
      len = cur.length;
      c = wrap_mod(centre[ch], len);
      sums = new[4*h+1];
      counts = new[4*h+1];
      for (int j = -2*h; j <= 2*h; j++) begin
        int s;
        s = wrap_mod(c + j, len);
        sums[j+2*h] = ch == 0 ? cur.tgt[s] : cur.refr[s];
        counts[j+2*h] = cur.count[s];
      end
      r = fit_snapshot(h, sums, counts);
      detail = {detail, $sformatf(" ch%0d c=%0d track=%0d(%0d) m=%0d d=%0d:", ch, c, track_slot[ch], track_value[ch], r.m, r.d)};
      for (int j = 0; j < 4*h+1; j++) detail = {detail, $sformatf(" %0d/%0d", sums[j], counts[j])};
      lost = !has_centre || !r.hit || r.m > h || r.m < -h;
      distance = wrap_mod(track_slot[ch] - c, len);
      if (!track_valid[ch] || (distance > 2*h && distance < len - 2*h)) lost = 1;
      filled = r.hit && r.filled;
      pos = r.hit ? 27'(wrap_mod(longint'(wrap_mod(c + r.m, len)) * 65536 + r.d, longint'(len) * 65536)) : '0;
    endfunction

    // centres that would give a reported position, from the last complete window
    function string centres_for(int ch, logic [26:0] got);
      string text;
      los_window keep;
      int keep_centre[2];
      bit keep_has;
      text = "";
      if (last == null) return "no window";
      keep = cur;
      keep_centre = centre;
      keep_has = has_centre;
      cur = last;
      has_centre = 1;
      for (int c = 0; c < last.length; c++) begin
        logic [26:0] pos;
        bit lost;
        bit filled;
        centre[ch] = c;
        channel_result(ch, pos, lost, filled);
        if (pos == got) text = {text, $sformatf(" %0d", c)};
      end
      cur = keep;
      centre = keep_centre;
      has_centre = keep_has;
      return text;
    endfunction

    // the run in progress is complete: record, window, tracker, and the result for the loop; q is
    // the pulse of this cycle that would start the next run
    function void finish_run(int q);
      record_t      rec;
      record_meta_t meta;
      logic [26:0]  pos[2];
      bit           lost[2];
      bit           filled[2];
      detail = $sformatf("run %0d L=%0d N=%0d has_centre=%0d clipped=%0d%0d", run_index, cur.length, act.frames_m1 + 1,
                         has_centre, clip_tgt, clip_ref);
      for (int ch = 0; ch < 2; ch++) channel_result(ch, pos[ch], lost[ch], filled[ch]);
      details.push_back(detail);
      if (model_trace) $display("[model %0d] %s points=%0d", cycle_now, detail, points);
      rec[0] = {4'h8, lost[1], lost[0], filled[1], filled[0], 8'h00, 16'(run_index)};
      rec[1] = {5'b0, pos[0]};
      rec[2] = {5'b0, pos[1]};
      rec[3] = 32'($signed({1'b0, pos[0]}) - $signed({1'b0, pos[1]}));
      rec[4] = {act.frames_m1, step};
      rec[5] = {2'b0, clip_ref, clip_tgt, 8'b0, 20'(points)};
      meta.serial = run_serial;
      meta.first_pulse = run_first_pulse;
      meta.first_cycle = run_first_cycle;
      meta.epoch = epoch;
      meta.length = cur.length;
      meta.start_offset = start_offset;
      records.push_back(rec);
      metas.push_back(meta);
      cur.content_hash = cur_hash;
      last = cur;
      cur = null;
      prev_track_valid = track_valid[0] && track_valid[1];
      prev_track_slot[0] = track_slot[0];
      prev_track_slot[1] = track_slot[1];
      results.push_back('{serial: run_serial, due: cycle_now - (q == 0) + RESULT_LATENCY, found: !lost[1],
                          position: pos[1], step: step});
    endfunction

    // A result is taken after a run start in the same cycle, so a reload there clears the count
    // first, and a recovery asked for then waits for the next run start. LOOP and SETPOINT are read
    // as they stand when the result arrives, and the window is the one in effect then. A found
    // result of a run loaded since the last reload is a step to recover to, with the loop enabled
    // or not.
    function void loop_update(loop_result_t r);
      longint e;
      if (r.found && r.serial >= reload_serial) begin
        good_step = r.step;
        good_found = 1;
      end

      // The Interface does not say which run a correction or a recovery reaches when it arrives a
      // few cycles before a run start, or a correction that arrives after the start of the run
      // after next. The testbench must keep such results away.
      if (pend.loop_enable && timing_open == "" && (r.found ? r.serial >= reload_serial : lost_count == 3)) begin
        if (running && !waiting && cycles_to_boundary(4) < 4)
          timing_open = $sformatf("result of run serial %0d at cycle %0d, %0d cycles before a run start", r.serial,
                                  cycle_now, cycles_to_boundary(4) + 1);
        else if (r.found && run_serial >= r.serial + 2)
          timing_open = $sformatf("found result of run serial %0d at cycle %0d, after the start of the run after next",
                                  r.serial, cycle_now);
      end
      if (!pend.loop_enable) begin
        lost_count = 0;
        return;
      end
      if (!r.found) begin
        lost_count++;
        if (lost_count == 4) begin
          lost_count = 0;
          recovery_due = 1;
          flag_recovery(r.serial);
        end
        return;
      end
      lost_count = 0;
      if (r.serial < reload_serial) return;
      e = loop_error(r.position, pend.setpoint, act.window_log2);
      integ = loop_integrate(integ, e, pend.ki);
      loop_step = loop_step_of(base_step, e, integ, pend.kp);
    endfunction

    // the record is still queued, because it leaves the design after its result reached the loop
    function void flag_recovery(longint serial);
      foreach (metas[i]) if (metas[i].serial == serial) begin
        records[i][5][31] = 1'b1;
        return;
      end
      $error("model: record of run serial %0d gone before its result reached the loop", serial);
    endfunction

    function void take_results();
      while (results.size() > 0 && cycle_now >= results[0].due) loop_update(results.pop_front());
    endfunction

    function void access(int slot, int p_tgt, int p_ref, int count);
      cur.tgt[slot] = sat32(longint'(cur.tgt[slot]) + p_tgt);
      cur.refr[slot] = sat32(longint'(cur.refr[slot]) + p_ref);
      cur.count[slot] += count;
      cur_hash = mix(cur_hash, {slot[15:0], p_tgt[23:0], p_ref[23:0]});
      if (frame == int'(act.frames_m1)) begin
        int v[2];
        v[0] = count == 2 ? p_tgt >>> 1 : p_tgt;
        v[1] = count == 2 ? p_ref >>> 1 : p_ref;
        for (int ch = 0; ch < 2; ch++) begin
          if (!track_valid[ch] || v[ch] > track_value[ch]) begin
            track_valid[ch] = 1;
            track_value[ch] = v[ch];
            track_slot[ch] = slot;
          end
        end
      end
    endfunction

    // does a run start (or acquisition stop) at pulse 0 or 1 of the next cycle
    function bit boundary_ahead();
      longint p;
      longint prev;
      int f;
      if (!running || waiting) return 0;
      p = phase;
      prev = prev_floor;
      f = frame;
      for (int q = 0; q < 2; q++) begin
        longint fl;
        if (first_pulse && q == 0) begin
          p += step;
          continue;
        end
        fl = p >>> 22;
        if ((fl >>> act.window_log2) != (prev >>> act.window_log2)) begin
          f++;
          if (f == int'(act.frames_m1) + 1) return 1;
        end
        prev = fl;
        p += step;
      end
      return 0;
    endfunction

    // slot of the next pulse, for the stimulus
    function int next_slot(int q);
      longint p;
      p = phase + q * step;
      return wrap_mod(p >>> 22, 1 << act.window_log2);
    endfunction

    // one core cycle of converter data
    function void take_cycle(logic [47:0] tgt_bus, logic [47:0] ref_bus);
      bit     held;
      int     held_slot;
      int     held_tgt;
      int     held_ref;
      held = 0;
      if (!running || waiting) return;
      for (int q = 0; q < 2; q++) begin
        longint fl;
        int     slot;
        int     p_tgt;
        int     p_ref;
        bit     clipped_tgt;
        bit     clipped_ref;
        fl = phase >>> 22;
        if (first_pulse) begin
          first_pulse = 0;
        end else if ((fl >>> act.window_log2) != (prev_floor >>> act.window_log2)) begin
          // pulse 0 of this cycle still belongs to the frame that ends here
          if (held) begin
            access(held_slot, held_tgt, held_ref, 1);
            held = 0;
          end
          frame++;
          if (frame == int'(act.frames_m1) + 1) begin
            if (q == 1) odd_boundaries++;
            finish_run(q);
            if (stopping) begin
              running = 0;
              stopping = 0;
              return;
            end
            begin_run(0);
          end
        end
        prev_floor = fl;
        slot = wrap_mod(fl, cur.length);
        p_tgt = gate_point_clipped(sample_of(tgt_bus, 2*q), sample_of(tgt_bus, 2*q+1), act.weight_tgt, act.shift_tgt,
                                   clipped_tgt);
        p_ref = gate_point_clipped(sample_of(ref_bus, 2*q), sample_of(ref_bus, 2*q+1), act.weight_ref, act.shift_ref,
                                   clipped_ref);
        clip_tgt |= clipped_tgt;
        clip_ref |= clipped_ref;
        points++;
        pulse_index++;
        phase += step;
        if (held && held_slot == slot) begin
          access(slot, held_tgt + p_tgt, held_ref + p_ref, 2);
          held = 0;
        end else begin
          if (held) access(held_slot, held_tgt, held_ref, 1);
          held = 1;
          held_slot = slot;
          held_tgt = p_tgt;
          held_ref = p_ref;
        end
      end
      if (held) access(held_slot, held_tgt, held_ref, 1);
    endfunction

    // DUMP accepted: the window of the last complete run
    function void accept_dump(int channel);
      los_dump d;
      d = new;
      d.channel = channel;
      d.window = (running || last == null) ? null : last;
      dumps.push_back(d);
    endfunction

    // pulses from the next one to the first pulse of the next run (or the one that STOP leaves
    // untaken), from the phase alone
    function int pulses_to_boundary(int limit);
      longint p;
      longint prev;
      int f;
      if (!running || waiting) return limit;
      p = phase;
      prev = prev_floor;
      f = frame;
      for (int i = 0; i < limit; i++) begin
        longint fl;
        fl = p >>> 22;
        if (!(first_pulse && i == 0) && (fl >>> act.window_log2) != (prev >>> act.window_log2)) begin
          f++;
          if (f == int'(act.frames_m1) + 1) return i;
        end
        prev = fl;
        p += step;
      end
      return limit;
    endfunction

    function int cycles_to_boundary(int limit);
      int p;
      p = pulses_to_boundary(2 * limit);
      return p < 2 * limit ? p / 2 : limit;
    endfunction

    // first part of a cycle: landed events and the start of run 0; outcomes that start now go to starters
    function void prepare(longint n, ref los_core_model starters[$]);
      int sel;
      cycle_now = n;
      while (inflight.size() > 0 && n - inflight[0].accept >= LANDING_CYCLES)
        apply_event(inflight.pop_front());

      sel = -1;
      foreach (inflight[i]) if (sel < 0 && inflight[i].kind == EV_SELECT) sel = i;
      if (sel >= 0 && running && n >= inflight[sel].restart_to) begin
        apply_first(sel + 1);
        sel = -1;
      end
      if (sel >= 0 && running && n >= inflight[sel].restart_from) begin
        los_core_model c;
        c = clone(0);
        c.apply_first(sel + 1);
        if (c.waiting) starters.push_back(c);
      end

      if (waiting && n >= wait_from) begin
        if (n >= wait_to) begin
          start_run0();
        end else begin
          los_core_model c;
          c = clone(0);
          starters.push_back(c);
        end
      end
    endfunction

    // second part: the converter data, with one outcome for each split of the events on their way
    function void advance(logic [47:0] tgt_bus, logic [47:0] ref_bus, ref los_core_model spawn[$]);
      if (inflight.size() > 0 && boundary_ahead()) begin
        for (int j = 1; j <= inflight.size(); j++) begin
          los_core_model c;
          c = clone(1);
          c.apply_first(j);
          c.take_cycle(tgt_bus, ref_bus);
          spawn.push_back(c);
        end
      end
      take_cycle(tgt_bus, ref_bus);
    endfunction

    function string summary();
      return $sformatf("mode=%0d run=%0d wait=%0d stop=%0d serial=%0d phase=%0d frame=%0d step=%h loop=%h integ=%0d reload=%0d lost=%0d due=%0d good=%0d/%h base=%h last=%h recs=%0d dumps=%0d inflight=%0d dirty=%0d pend=%h act=%h cur=%h ptv=%0d pts=%0d,%0d clip=%0d%0d",
        mode, running, waiting, stopping, run_serial, phase, frame, step, loop_step, integ, reload_serial, lost_count, recovery_due, good_found, good_step, base_step,
        last == null ? 0 : last.content_hash, records.size(), dumps.size(), inflight.size(), step_dirty, pend, act, cur_hash,
        prev_track_valid, prev_track_slot[0], prev_track_slot[1], clip_tgt, clip_ref);
    endfunction

    function longint key();
      longint h;
      logic [191:0] cfg;
      h = mix(0, {mode[3:0], running, stopping, waiting, first_pulse, step_dirty});
      cfg = pend;
      h = mix(mix(mix(h, cfg[63:0]), cfg[127:64]), cfg[191:128]);
      h = mix(h, run_serial - reload_serial);
      h = mix(h, loop_step);
      h = mix(h, integ);
      h = mix(h, {lost_count, recovery_due, good_found, good_step});
      foreach (results[i]) h = mix(mix(mix(h, results[i].due - cycle_now), results[i].serial - reload_serial),
                                   {results[i].found, results[i].position, results[i].step});
      h = mix(h, base_step);
      h = mix(h, last == null ? 0 : last.content_hash);
      foreach (records[i]) h = mix(mix(mix(h, records[i][1]), records[i][2]), records[i][5] ^ records[i][0]);
      foreach (dumps[i]) h = mix(h, (dumps[i].window == null ? 64'd1 : dumps[i].window.content_hash) ^ dumps[i].channel);
      foreach (inflight[i]) h = mix(mix(h, inflight[i].accept), {inflight[i].kind, inflight[i].addr, inflight[i].data});
      if (waiting) h = mix(mix(h, wait_from), wait_to);
      if (running && !waiting) begin
        cfg = act;
        h = mix(mix(mix(h, cfg[63:0]), cfg[127:64]), cfg[191:128]);
        h = mix(h, phase);
        h = mix(h, prev_floor);
        h = mix(h, pulse_index);
        h = mix(h, {frame, run_index});
        h = mix(h, {clip_tgt, clip_ref, step, points});
        h = mix(h, cur_hash);
        h = mix(mix(h, {has_centre, track_valid[0], track_valid[1], prev_track_valid}), {centre[0], centre[1]});
        h = mix(mix(h, {track_slot[0], track_slot[1]}), {track_value[0], track_value[1]});
        h = mix(h, {prev_track_slot[0], prev_track_slot[1]});
      end
      return h;
    endfunction
  endclass

  // outcome of comparing one packet with a candidate
  typedef enum int {MATCH_NO, MATCH_YES, MATCH_LATER} match_t;

  // Every core state that is still consistent with what the ports have shown. START and SELECT
  // cross clock domains, so the core cycle that takes the first pulse of run 0 is not known to the
  // host: the model starts one candidate in each core cycle of a window after the command's last
  // word was accepted, all fed the same converter data, and keeps those whose records and dumps
  // match the port exactly. The first record or dump after each START or switch leaves one, and
  // every later check is held to it. A configuration write or STOP that meets a run boundary
  // within LANDING_CYCLES splits a candidate in the same way. Candidates that reach the same
  // state are merged.
  class los_candidates;
    los_core_model cands[$];
    int            limit;
    bit            merge_due;
    int            peak_count;

    function new();
      limit = 1500;
      peak_count = 1;
      reset();
    endfunction

    function void reset();
      los_core_model c;
      c = new;
      cands.delete();
      cands.push_back(c);
      merge_due = 0;
    endfunction

    function void post(core_event_t e);
      foreach (cands[i]) cands[i].post(e);
      merge_due = 1;
    endfunction

    function void write(int addr, logic [31:0] data, longint accept);
      core_event_t e;
      e = '0;
      e.kind = EV_WRITE;
      e.addr = addr;
      e.data = data;
      e.accept = accept;
      post(e);
    endfunction

    function void stop(longint accept);
      core_event_t e;
      e = '0;
      e.kind = EV_STOP;
      e.accept = accept;
      post(e);
    endfunction

    function void select(int mode, longint accept, int first_offset, int last_offset);
      core_event_t e;
      e = '0;
      e.kind = EV_SELECT;
      e.data = mode;
      e.accept = accept;
      e.restart_from = accept + first_offset;
      e.restart_to = accept + last_offset;
      post(e);
    endfunction

    function void start(longint accept, int first_offset, int last_offset);
      foreach (cands[i]) cands[i].accept_start(accept, accept + first_offset, accept + last_offset);
      merge_due = 1;
    endfunction

    function void dump(int channel);
      foreach (cands[i]) cands[i].accept_dump(channel);
    endfunction

    function void merge();
      bit seen[longint];
      los_core_model kept[$];
      foreach (cands[i]) begin
        longint k;
        k = cands[i].key();
        if (!seen.exists(k)) begin
          seen[k] = 1;
          kept.push_back(cands[i]);
        end
      end
      cands = kept;
    endfunction

    function bit cycle(longint n, logic [47:0] tgt_bus, logic [47:0] ref_bus);
      los_core_model starters[$];
      los_core_model spawn[$];
      bit seen[longint];
      foreach (cands[i]) cands[i].prepare(n, starters);
      foreach (starters[i]) begin
        longint k;
        k = starters[i].key();
        if (!seen.exists(k)) begin
          seen[k] = 1;
          starters[i].start_run0();
          spawn.push_back(starters[i]);
          starters[i].take_cycle(tgt_bus, ref_bus);
        end
      end
      foreach (cands[i]) cands[i].advance(tgt_bus, ref_bus, spawn);
      if (spawn.size() > 0) begin
        foreach (spawn[i]) cands.push_back(spawn[i]);
        merge_due = 1;
      end
      foreach (cands[i]) cands[i].take_results();
      foreach (cands[i]) if (cands[i].touched) begin
        merge_due = 1;
        cands[i].touched = 0;
      end
      if (merge_due && cands.size() > 1) merge();
      merge_due = 0;
      if (cands.size() > peak_count) peak_count = cands.size();
      return cands.size() <= limit;
    endfunction

    function int cycles_to_boundary(int limit);
      int least;
      least = limit;
      foreach (cands[i]) begin
        int c;
        c = cands[i].cycles_to_boundary(limit);
        if (c < least) least = c;
      end
      return least;
    endfunction

    // a record from the port against one candidate
    function match_t match_record_one(los_core_model c, record_t got, bit lenient_drop, bit drops_allowed,
                                      bit ignore_clip, output string why, output record_meta_t meta);
      int skipped;
      int found;
      bit short_only;
      found = -1;
      short_only = 1;
      why = "";
      foreach (c.records[i]) if (found < 0 && c.records[i][0][15:0] == got[0][15:0]) found = i;
      if (found < 0) begin
        if (c.running) return MATCH_LATER;
        why = $sformatf("no record with run index %0d expected", got[0][15:0]);
        return MATCH_NO;
      end
      skipped = found;
      // a record is dropped only when the run after it is shorter than 1,024 cycles
      for (int k = 0; k < found; k++) if (c.records[k + 1][5][19:0] >= 2048) short_only = 0;
      if (!drops_allowed && !short_only) begin
        why = $sformatf("records dropped: field %0d, skipped %0d", got[0][23:16], skipped);
        for (int k = 0; k < found; k++)
          why = {why, $sformatf("; run %0d of %0d pulses starting at pulse %0d", c.records[k][0][15:0], c.records[k][5][19:0],
                                c.metas[k].first_pulse)};
        return MATCH_NO;
      end
      if (lenient_drop ? int'(got[0][23:16]) > skipped : int'(got[0][23:16]) != (skipped > 255 ? 255 : skipped)) begin
        why = $sformatf("dropped count %0d, expected %0d", got[0][23:16], skipped);
        return MATCH_NO;
      end
      meta = c.metas[found];
      if (!record_equal(c.records[found], got, ignore_clip, why)) begin
        why = {why, "\n  expected ", $sformatf("%h %h %h %h %h %h", c.records[found][0], c.records[found][1],
               c.records[found][2], c.records[found][3], c.records[found][4], c.records[found][5]), "\n  model", c.details[found]};
        return MATCH_NO;
      end
      return MATCH_YES;
    endfunction

    function bit record_equal(record_t exp, record_t got, bit ignore_clip, output string why);
      logic [31:0] mask0;
      logic [31:0] mask5;
      why = "";
      mask5 = ignore_clip ? 32'hCFFFFFFF : 32'hFFFFFFFF;
      mask0 = 32'hFF00FFFF;
      if ((exp[0] & mask0) != (got[0] & mask0)) why = {why, $sformatf(" word0 %h/%h", exp[0], got[0])};
      if (exp[1] != got[1]) why = {why, $sformatf(" tgt %h/%h", exp[1], got[1])};
      if (exp[2] != got[2]) why = {why, $sformatf(" ref %h/%h", exp[2], got[2])};
      if (exp[3] != got[3]) why = {why, $sformatf(" range %h/%h", exp[3], got[3])};
      if (exp[4] != got[4]) why = {why, $sformatf(" step %h/%h", exp[4], got[4])};
      if ((exp[5] & mask5) != (got[5] & mask5)) why = {why, $sformatf(" word5 %h/%h", exp[5], got[5])};
      return why == "";
    endfunction

    // keep the candidates that explain the record; MATCH_LATER when some cannot tell yet
    string   matched_detail;
    record_t matched_expect;
    string   clip_why;

    // A record that matches in every field but the clipped flags is taken, and clip_why says so,
    // so that the run goes on and lists every record whose flags are wrong.
    function match_t match_record(record_t got, bit lenient_drop, bit drops_allowed, output record_meta_t meta,
                                  output string why);
      match_t r;
      string  loose_why;
      clip_why = "";
      r = match_pass(got, lenient_drop, drops_allowed, 1'b0, 1'b0, meta, why);
      if (r != MATCH_NO) return r;
      if (match_pass(got, lenient_drop, drops_allowed, 1'b1, 1'b0, meta, loose_why) != MATCH_YES) begin
        void'(match_pass(got, lenient_drop, drops_allowed, 1'b0, 1'b1, meta, why));
        return MATCH_NO;
      end
      clip_why = $sformatf("word 5 is %h, the model expects %h (reference clipped %0d, target clipped %0d)", got[5],
                           matched_expect[5], matched_expect[5][29], matched_expect[5][28]);
      return MATCH_YES;
    endfunction

    // explain: the centres that would give the record's positions, which takes a fit per slot
    function match_t match_pass(record_t got, bit lenient_drop, bit drops_allowed, bit ignore_clip, bit explain,
                                output record_meta_t meta, output string why);
      match_t r[];
      string  reason[];
      record_meta_t m[];
      los_core_model kept[$];
      r = new[cands.size()];
      reason = new[cands.size()];
      m = new[cands.size()];
      foreach (cands[i]) begin
        r[i] = match_record_one(cands[i], got, lenient_drop, drops_allowed, ignore_clip, reason[i], m[i]);
        if (r[i] == MATCH_LATER) return MATCH_LATER;
      end
      foreach (cands[i]) if (r[i] == MATCH_YES) begin
        int found;
        found = -1;
        foreach (cands[i].records[k]) if (found < 0 && cands[i].records[k][0][15:0] == got[0][15:0]) found = k;
        if (kept.size() == 0) begin
          matched_expect = cands[i].records[found];
          matched_detail = cands[i].details[found];
          for (int k = 0; k < found; k++) matched_detail = {"dropped: ", cands[i].details[k], "\n", matched_detail};
        end
        for (int k = 0; k <= found; k++) begin
          void'(cands[i].records.pop_front());
          void'(cands[i].metas.pop_front());
          void'(cands[i].details.pop_front());
        end
        if (kept.size() == 0) meta = m[i];
        kept.push_back(cands[i]);
      end
      if (kept.size() == 0) begin
        why = reason[0];
        if (explain)
          why = {why, "\n  centres giving the target position:", cands[0].centres_for(0, got[1][26:0]),
                 "\n  centres giving the reference position:", cands[0].centres_for(1, got[2][26:0])};
        return MATCH_NO;
      end
      cands = kept;
      merge_due = 1;
      return MATCH_YES;
    endfunction

    // a dump from the port: every slot of the window
    function match_t match_dump(int channel, int length, int values[$], output string why);
      los_core_model kept[$];
      string first_why;
      first_why = "";
      foreach (cands[i]) begin
        string w;
        w = "";
        if (cands[i].dumps.size() == 0) w = "no dump expected";
        else begin
          los_dump d;
          d = cands[i].dumps[0];
          if (d.window == null) w = "dump of an unknown window";
          else if (d.channel != channel) w = $sformatf("channel %0d, expected %0d", channel, d.channel);
          else if (d.window.length != length || values.size() != length)
            w = $sformatf("length %0d (%0d words), expected %0d", length, values.size(), d.window.length);
          else begin
            for (int s = 0; s < length && w == ""; s++) begin
              int e;
              e = channel == 0 ? d.window.tgt[s] : d.window.refr[s];
              if (e != values[s]) w = $sformatf("slot %0d: %0d, expected %0d", s, values[s], e);
            end
          end
        end
        if (w == "") begin
          void'(cands[i].dumps.pop_front());
          kept.push_back(cands[i]);
        end else if (first_why == "") first_why = w;
      end
      if (kept.size() == 0) begin
        why = first_why;
        return MATCH_NO;
      end
      cands = kept;
      merge_due = 1;
      return MATCH_YES;
    endfunction

    function void forget_dumps();
      foreach (cands[i]) cands[i].dumps.delete();
      merge_due = 1;
    endfunction

    // the oldest record that each candidate owes, lost at the port
    function void forget_record();
      foreach (cands[i]) if (cands[i].records.size() > 0) begin
        void'(cands[i].records.pop_front());
        void'(cands[i].metas.pop_front());
        void'(cands[i].details.pop_front());
      end
      merge_due = 1;
    endfunction

    // candidates that still owe a record or dump are ruled out once the port is quiet
    function bit settle(output string why);
      los_core_model kept[$];
      why = "";
      foreach (cands[i]) begin
        if (cands[i].records.size() == 0 && cands[i].dumps.size() == 0) kept.push_back(cands[i]);
        else if (why == "") why = $sformatf("%0d records and %0d dumps never arrived (first run index %0d)",
                                            cands[i].records.size(), cands[i].dumps.size(),
                                            cands[i].records.size() > 0 ? int'(cands[i].records[0][0][15:0]) : -1);
      end
      if (kept.size() == 0) return 0;
      cands = kept;
      return 1;
    endfunction

  endclass

  // packet side registers
  class los_registers;
    logic [31:0] value[REG_COUNT];
    bit          refused;
    int          bad_packets;

    function new();
      reset();
    endfunction

    function void reset();
      core_config_t c;
      c = config_reset();
      value[REG_ID] = ID_VALUE;
      value[REG_STATUS] = 0;
      value[REG_COMMAND] = 0;
      value[REG_WINDOW] = 11;
      value[REG_FRAMES] = 15;
      value[REG_STEP_FAST] = 32'h400000;
      value[REG_STEP_SLOW] = 32'h400000;
      value[REG_WEIGHT_TGT] = 32'h01000100;
      value[REG_WEIGHT_REF] = 32'h01000100;
      value[REG_SHIFT] = 32'h00000808;
      value[REG_LOOP] = 32'h000F0B00;
      value[REG_SETPOINT] = 0;
      refused = 0;
      bad_packets = 0;
    endfunction

    static function logic [31:0] field_mask(int addr);
      case (addr)
        REG_WINDOW:     return 32'h0000000F;
        REG_FRAMES:     return 32'h000000FF;
        REG_STEP_FAST:  return 32'h00FFFFFF;
        REG_STEP_SLOW:  return 32'h00FFFFFF;
        REG_WEIGHT_TGT: return 32'h0FFF0FFF;
        REG_WEIGHT_REF: return 32'h0FFF0FFF;
        REG_SHIFT:      return 32'h00000F0F;
        REG_LOOP:       return 32'h000F0F01;
        REG_SETPOINT:   return 32'h07FFFFFF;
        default:        return 32'h0;
      endcase
    endfunction

    // configuration write: 1 when taken, 0 when refused
    function bit write(int addr, logic [31:0] data);
      logic [31:0] v;
      if (addr < REG_WINDOW || addr > REG_SETPOINT) begin
        refused = 1;
        return 0;
      end
      v = data & field_mask(addr);
      if (addr == REG_WINDOW && (v < 6 || v > 11)) begin
        refused = 1;
        return 0;
      end
      if ((addr == REG_STEP_FAST || addr == REG_STEP_SLOW) && (v < STEP_MIN || v > STEP_MAX)) begin
        refused = 1;
        return 0;
      end
      value[addr] = v;
      return 1;
    endfunction

    function logic [31:0] read(int addr);
      if (addr >= REG_COUNT || addr == REG_COMMAND || addr == REG_STATUS) return 0;
      return value[addr];
    endfunction

    function void bad_packet();
      if (bad_packets < 255) bad_packets++;
    endfunction

    // The count and refused fields of a STATUS read, which clears both. A bad packet in the cycle
    // of that read is counted after the clear.
    function logic [31:0] read_status(bit bad_same_cycle = 0);
      logic [31:0] v;
      v = {7'b0, refused, 8'b0, 8'(bad_packets), 8'b0};
      refused = 0;
      bad_packets = 0;
      if (bad_same_cycle) bad_packet();
      return v;
    endfunction
  endclass

endpackage
