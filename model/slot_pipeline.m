-- Slot pipeline of one channel, cycle by cycle

const
  WINDOW : 64;
  LANES : 4;
  ROWS : 16;
  FRAMES : 2;

  -- phase and step in units of 1/64 slot
  STEP_UNIT : 64;
  STEP_MIN : 48;
  STEP_MAX : 80;
  PHASE_SPAN : 4096;

  VALUE_MAX : 7;
  WRITE_AGE_MAX : 5;

type
  slot_t : 0..WINDOW-1;
  lane_t : 0..LANES-1;
  row_t : 0..ROWS-1;
  phase_t : 0..PHASE_SPAN-1;
  step_t : STEP_MIN..STEP_MAX;
  frame_t : 0..FRAMES-1;
  run_t : 0..1;
  value_t : 0..VALUE_MAX;
  age_t : 0..7;
  occupancy_t : array [lane_t] of boolean;

  access_t : record
    valid : boolean;
    slot : slot_t;
    count : 1..2;
    first : boolean;
    run : run_t;
    last : boolean;
    age : age_t;
    data : value_t;
    sum : value_t;
    -- points of its run on this slot up to and including this access
    expected : value_t;
  end;

  pulse_t : record
    valid : boolean;
    slot : slot_t;
    new_run : boolean;
    last : boolean;
    run : run_t;
  end;

var
  -- run control and phase accumulator
  running : boolean;
  starting : boolean;
  stopping : boolean;
  window_valid : boolean;
  step : step_t;
  step_next : step_t;
  phase : phase_t;
  frame_wrap : boolean;
  frame : frame_t;
  run : run_t;

  tag : array [slot_t] of boolean;
  expected : array [slot_t] of value_t;

  -- transport register and stages A, R, M, W of each lane
  transport : array [lane_t] of access_t;
  stage_a : array [lane_t] of access_t;
  stage_r : array [lane_t] of access_t;
  stage_m : array [lane_t] of access_t;
  stage_w : array [lane_t] of access_t;

  sram : array [lane_t] of array [row_t] of value_t;

function lane_of (slot : slot_t) : lane_t;
begin
  return slot % LANES;
end;

function row_of (slot : slot_t) : row_t;
begin
  return slot / LANES;
end;

procedure set_idle (var stage : access_t);
begin
  undefine stage;
  stage.valid := false;
end;

function pipeline_idle () : boolean;
begin
  for lane : lane_t do
    if transport[lane].valid | stage_a[lane].valid | stage_r[lane].valid
       | stage_m[lane].valid | stage_w[lane].valid then
      return false;
    end;
  end;
  return true;
end;

function slot_in_flight (slot : slot_t) : boolean;
var lane : lane_t;
begin
  lane := lane_of(slot);
  return (transport[lane].valid & transport[lane].slot = slot)
       | (stage_a[lane].valid & stage_a[lane].slot = slot)
       | (stage_r[lane].valid & stage_r[lane].slot = slot)
       | (stage_m[lane].valid & stage_m[lane].slot = slot)
       | (stage_w[lane].valid & stage_w[lane].slot = slot);
end;

function boundary_in_cycle () : boolean;
begin
  return frame = FRAMES - 1 & (frame_wrap | phase + step >= PHASE_SPAN);
end;

-- Tag clear at a run start. Array words of slots with no access in flight are
-- made undefined, so that any later use of an old run's value is an error.
procedure clear_tags ();
begin
  for slot : slot_t do
    tag[slot] := false;
    expected[slot] := 0;
    if !slot_in_flight(slot) then
      undefine sram[lane_of(slot)][row_of(slot)];
    end;
  end;
end;

procedure take_pulse (var pulse : pulse_t);
begin
  pulse.valid := false;
  pulse.new_run := false;
  pulse.last := false;
  pulse.slot := 0;
  pulse.run := run;
  if !running then
    return;
  end;

  -- frame and run counters
  if frame_wrap then
    if frame = FRAMES - 1 then
      if stopping then
        running := false;
        stopping := false;
        window_valid := true;
        return;
      end;
      run := 1 - run;
      frame := 0;
      step := step_next;
      pulse.new_run := true;
    else
      frame := frame + 1;
    end;
  end;

  pulse.valid := true;
  pulse.run := run;
  pulse.slot := (phase / STEP_UNIT) % WINDOW;
  frame_wrap := phase + step >= PHASE_SPAN;
  phase := (phase + step) % PHASE_SPAN;
  pulse.last := frame_wrap & frame = FRAMES - 1;
end;

procedure issue (slot : slot_t; count : 1..2; run_bit : run_t; last : boolean;
                 var occupied : occupancy_t);
var lane : lane_t;
    entry : access_t;
begin
  lane := lane_of(slot);
  assert !occupied[lane] "two accesses of one cycle on one lane";
  occupied[lane] := true;

  -- tag read and set
  entry.valid := true;
  entry.slot := slot;
  entry.count := count;
  entry.first := !tag[slot];
  tag[slot] := true;
  entry.run := run_bit;
  entry.last := last;
  entry.age := 0;
  undefine entry.data;
  undefine entry.sum;
  assert expected[slot] + count <= VALUE_MAX "value range of the model exceeded";
  expected[slot] := expected[slot] + count;
  entry.expected := expected[slot];
  transport[lane] := entry;
end;

procedure advance (var entry : access_t);
begin
  if entry.valid then
    entry.age := entry.age + 1;
  end;
end;

startstate
begin
  running := false;
  starting := false;
  stopping := false;
  window_valid := false;
  step := STEP_MIN;
  step_next := STEP_MIN;
  phase := 0;
  frame_wrap := false;
  frame := 0;
  run := 0;
  for slot : slot_t do
    undefine tag[slot];
    expected[slot] := 0;
  end;
  for lane : lane_t do
    set_idle(transport[lane]);
    set_idle(stage_a[lane]);
    set_idle(stage_r[lane]);
    set_idle(stage_m[lane]);
    set_idle(stage_w[lane]);
    for row : row_t do
      undefine sram[lane][row];
    end;
  end;
end;

-- START at every step, then at every fraction of a slot
ruleset start_step : step_t do
  rule "START"
    !running & !starting & pipeline_idle()
  ==>
  begin
    starting := true;
    window_valid := false;
    step := start_step;
    step_next := start_step;
    phase := 0;
    frame_wrap := false;
    frame := 0;
    run := 1 - run;
    clear_tags();
  end;
end;

rule "start phase"
  starting & phase < STEP_UNIT - 1
==>
begin
  phase := phase + 1;
end;

rule "first pulse"
  starting
==>
begin
  starting := false;
  running := true;
  stopping := false;
end;

-- STOP takes effect at the next run boundary, so it is offered only in the
-- cycle that holds one
rule "STOP"
  running & !stopping & boundary_in_cycle()
==>
begin
  stopping := true;
end;

-- The tracking loop gives the next run another step. Only the ends of the
-- range and a step of one slot are offered, to keep the run short.
ruleset choice : 0..2 do
  rule "step for the next run"
    running & !stopping & step_next = step & boundary_in_cycle()
  ==>
  var new_step : step_t;
  begin
    new_step := choice = 0 ? STEP_MIN : (choice = 1 ? STEP_UNIT : STEP_MAX);
    if new_step != step then
      step_next := new_step;
    end;
  end;
end;

rule "clock"
  running | !pipeline_idle()
==>
var
  pulse0 : pulse_t;
  pulse1 : pulse_t;
  occupied : occupancy_t;
  base : value_t;
  next_w : array [lane_t] of access_t;
  next_r : array [lane_t] of access_t;
begin
  for lane : lane_t do
    -- W stage writes at the end of the cycle
    if stage_w[lane].valid then
      assert stage_w[lane].age <= WRITE_AGE_MAX "address to write over five cycles";
      assert stage_w[lane].sum = stage_w[lane].expected "slot value differs from the points of its run";
    end;

    -- M stage, base from tag, forwarding or read data
    next_w[lane] := stage_m[lane];
    if stage_m[lane].valid then
      if stage_m[lane].first then
        base := 0;
      elsif stage_w[lane].valid & stage_w[lane].slot = stage_m[lane].slot then
        assert stage_w[lane].run = stage_m[lane].run "old run's sum forwarded into a new run";
        base := stage_w[lane].sum;
      else
        base := stage_m[lane].data;
      end;
      assert base + stage_m[lane].count <= VALUE_MAX "value range of the model exceeded";
      next_w[lane].sum := base + stage_m[lane].count;
    end;

    -- A stage reads the array as it was at the start of the cycle
    next_r[lane] := stage_a[lane];
    if stage_a[lane].valid & !stage_a[lane].first then
      assert !(stage_w[lane].valid & stage_w[lane].slot = stage_a[lane].slot)
        "read of a row written in the same cycle, not forwarded";
      assert !(stage_m[lane].valid & stage_m[lane].slot = stage_a[lane].slot)
        "read misses a write still in flight";
    end;
    if stage_a[lane].valid then
      if isundefined(sram[lane][row_of(stage_a[lane].slot)]) then
        undefine next_r[lane].data;
      else
        next_r[lane].data := sram[lane][row_of(stage_a[lane].slot)];
      end;
    end;
  end;

  -- array write, an old run's write is garbage to the run in progress
  for lane : lane_t do
    if stage_w[lane].valid then
      if stage_w[lane].run = run then
        sram[lane][row_of(stage_w[lane].slot)] := stage_w[lane].sum;
      else
        undefine sram[lane][row_of(stage_w[lane].slot)];
      end;
    end;
  end;

  -- shift
  for lane : lane_t do
    stage_w[lane] := next_w[lane];
    stage_m[lane] := stage_r[lane];
    stage_r[lane] := next_r[lane];
    stage_a[lane] := transport[lane];
    advance(stage_w[lane]);
    advance(stage_m[lane]);
    advance(stage_r[lane]);
    advance(stage_a[lane]);
    set_idle(transport[lane]);
    occupied[lane] := false;
  end;

  -- mapper and arbiter
  take_pulse(pulse0);
  take_pulse(pulse1);
  if pulse0.valid & pulse1.valid & pulse0.slot = pulse1.slot then
    assert pulse0.run = pulse1.run "merge across a run boundary";
    if pulse0.new_run then
      clear_tags();
    end;
    issue(pulse0.slot, 2, pulse1.run, pulse1.last, occupied);
  else
    if pulse0.valid then
      if pulse0.new_run then
        clear_tags();
      end;
      issue(pulse0.slot, 1, pulse0.run, pulse0.last, occupied);
    end;

    -- a run boundary between the two pulses clears after pulse 0's set
    if pulse1.valid then
      if pulse1.new_run then
        clear_tags();
      end;
      issue(pulse1.slot, 1, pulse1.run, pulse1.last, occupied);
    end;
  end;
end;

-- A stopped window holds every point of its last run exactly once
invariant "window after STOP"
  (!running & window_valid & pipeline_idle()) ->
  forall slot : slot_t do
    tag[slot]
      ? (!isundefined(sram[lane_of(slot)][row_of(slot)])
         & sram[lane_of(slot)][row_of(slot)] = expected[slot])
      : expected[slot] = 0
  end;

-- cases that must be reached
cover "window checked after STOP" !running & window_valid & pipeline_idle();
cover "run boundary between the two pulses of a cycle"
  exists lane : lane_t do transport[lane].valid & transport[lane].first & transport[lane].slot < 2 end
  & exists lane : lane_t do transport[lane].valid & transport[lane].slot >= WINDOW - 2 end;
cover "base forwarded from W"
  exists lane : lane_t do
    stage_m[lane].valid & !stage_m[lane].first & stage_w[lane].valid & stage_w[lane].slot = stage_m[lane].slot
  end;
cover "base read from the array"
  exists lane : lane_t do
    stage_m[lane].valid & !stage_m[lane].first & !(stage_w[lane].valid & stage_w[lane].slot = stage_m[lane].slot)
  end;
cover "two points merged" exists lane : lane_t do transport[lane].valid & transport[lane].count = 2 end;
