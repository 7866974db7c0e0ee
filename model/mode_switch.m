-- Mode switch and run control across the sys, core and frame clock domains

type
  leg_t : enum { FAST, SLOW };
  kind_t : enum { NONE, WRITE, START, STOP, SELECT_FAST, SELECT_SLOW, DRAIN, MODE };
  control_t : enum { IDLE, DRAINING, SWITCHING, WRITING_MODE, RESTARTING };
  handshake_t : enum { HS_IDLE, HS_REQUEST, HS_RELEASE };
  count_t : 0..3;

  sync_t : record
    meta : boolean;
    sync : boolean;
    late : boolean;
  end;

  leg_state_t : record
    high : boolean;
    stage : sync_t;
    enable : boolean;
  end;

  transfer_t : record
    kind : kind_t;
    mode : leg_t;
    writes_before : count_t;
  end;

var
  -- pins
  core_reset : boolean;
  sys_reset : boolean;
  resets_allowed : boolean;

  legs : array [leg_t] of leg_state_t;

  -- packet_port (sys_rst_sync_n)
  sys_reset_sync : sync_t;
  parse : kind_t;

  -- config_regs (sys_core_rst_sync_n)
  sys_core_reset_sync : sync_t;
  held : kind_t;
  writes_accepted : count_t;
  held_writes : count_t;
  mode : leg_t;
  select : leg_t;
  control : control_t;
  switch_writes : count_t;
  restart : boolean;
  stopping : boolean;
  transfer : transfer_t;
  handshake : handshake_t;
  request : boolean;
  ack_sync : sync_t;
  running_sync : sync_t;
  ready_sync : sync_t;
  on_sync : array [leg_t] of sync_t;

  -- config_shadow and run control (core_rst_sync_n)
  core_reset_sync : sync_t;
  core_ready : boolean;
  request_sync : sync_t;
  ack : boolean;
  core_mode : leg_t;
  running : boolean;
  run_ending : boolean;
  pipeline_busy : boolean;
  draining : boolean;
  writes_taken : count_t;

function other (leg : leg_t) : leg_t;
begin
  return leg = FAST ? SLOW : FAST;
end;

function selected (kind : kind_t) : leg_t;
begin
  return kind = SELECT_FAST ? FAST : SLOW;
end;

-- Two-flop synchronizer. The first flop may resolve to its old value at one
-- edge, so a change reaches the output after two or three edges.
procedure synchronize (var stage : sync_t; input : boolean; late : boolean);
begin
  stage.sync := stage.meta;
  if late & !stage.late & stage.meta != input then
    stage.late := true;
  else
    stage.meta := input;
    stage.late := false;
  end;
end;

procedure clear_sync (var stage : sync_t);
begin
  stage.meta := false;
  stage.sync := false;
  stage.late := false;
end;

procedure clear_transfer (var entry : transfer_t);
begin
  undefine entry;
  entry.kind := NONE;
end;

function pkt_in_ready () : boolean;
begin
  return !sys_reset & sys_reset_sync.sync & sys_core_reset_sync.sync
       & ready_sync.sync & held = NONE & transfer.kind = NONE;
end;

function core_in_reset () : boolean;
begin
  return core_reset | !core_reset_sync.sync;
end;

procedure reset_config_regs ();
begin
  clear_sync(sys_core_reset_sync);
  held := NONE;
  writes_accepted := 0;
  undefine held_writes;
  mode := FAST;
  select := FAST;
  control := IDLE;
  undefine switch_writes;
  restart := false;
  stopping := false;
  clear_transfer(transfer);
  handshake := HS_IDLE;
  request := false;
  clear_sync(ack_sync);
  clear_sync(running_sync);
  clear_sync(ready_sync);
  for leg : leg_t do
    clear_sync(on_sync[leg]);
  end;
end;

procedure reset_core ();
begin
  clear_sync(core_reset_sync);
  core_ready := false;
  clear_sync(request_sync);
  ack := false;
  core_mode := FAST;
  running := false;
  run_ending := false;
  pipeline_busy := false;
  draining := false;
  writes_taken := 0;
end;

procedure reset_legs ();
begin
  for leg : leg_t do
    clear_sync(legs[leg].stage);
    legs[leg].enable := false;
  end;
end;

procedure reset_packet_port ();
begin
  clear_sync(sys_reset_sync);
  parse := NONE;
end;

-- check the end of a switch in the sys domain
procedure finish_switch ();
begin
  control := IDLE;
  undefine switch_writes;
  assert core_mode = mode "core mode differs from the mode register after a switch";
  assert legs[mode].enable & !legs[other(mode)].enable "core clock not on the selected leg after a switch";
end;

startstate
begin
  core_reset := true;
  sys_reset := true;
  resets_allowed := true;
  for leg : leg_t do
    legs[leg].high := false;
  end;
  reset_legs();
  reset_packet_port();
  reset_config_regs();
  reset_core();
end;

-- resets

rule "core_rst_n asserted"
  resets_allowed & !core_reset
==>
begin
  core_reset := true;
  reset_legs();
  reset_config_regs();
  reset_core();
end;

rule "core_rst_n released"
  core_reset
==>
begin
  core_reset := false;
end;

rule "sys_rst_n asserted"
  resets_allowed & !sys_reset
==>
begin
  sys_reset := true;
  reset_packet_port();
end;

rule "sys_rst_n released"
  sys_reset
==>
begin
  sys_reset := false;
end;

-- every state has a twin from which no reset follows, for the liveness check
rule "no further reset"
  resets_allowed & !core_reset & !sys_reset
==>
begin
  resets_allowed := false;
end;

-- host

ruleset kind : kind_t do
  rule "packet word 0"
    pkt_in_ready() & parse = NONE
    & (kind = WRITE | kind = START | kind = STOP | kind = SELECT_FAST | kind = SELECT_SLOW)
  ==>
  begin
    parse := kind;
  end;
end;

rule "packet word 1"
  pkt_in_ready() & parse != NONE
==>
begin
  held := parse;
  if parse = WRITE then
    writes_accepted := (writes_accepted + 1) % 4;
  else
    held_writes := writes_accepted;
  end;
  parse := NONE;
end;

-- frame clock legs of the glitch-free mux

procedure core_edge (late_request : boolean; finish : boolean);
var kind : kind_t;
    word : transfer_t;
begin
  if core_in_reset() then
    synchronize(core_reset_sync, !core_reset, false);
    return;
  end;
  core_ready := true;
  synchronize(request_sync, request, late_request);

  -- the pipeline empties some cycles after the run ends
  if !running & pipeline_busy & finish then
    pipeline_busy := false;
  end;
  if running & run_ending & finish then
    running := false;
    run_ending := false;
  end;

  if draining & !running & !pipeline_busy then
    draining := false;
    ack := true;
  -- A START waits until the last run has left the pipeline, because the sys
  -- side sees core_running fall before the pipeline is empty.
  elsif request_sync.sync & !ack & !draining
        & !(transfer.kind = START & pipeline_busy) then
    assert !isundefined(transfer.kind) & transfer.kind != NONE "request without a word";
    word := transfer;
    kind := word.kind;
    switch kind
    case WRITE:
      writes_taken := (writes_taken + 1) % 4;
      ack := true;
    case START:
      assert word.writes_before = writes_taken "command overtook a write";
      assert !running & !pipeline_busy "START while the core is not idle";
      running := true;
      pipeline_busy := true;
      ack := true;
    case STOP:
      assert word.writes_before = writes_taken "command overtook a write";
      assert running & !run_ending "STOP while not running";
      run_ending := true;
      ack := true;
    case DRAIN:
      assert word.writes_before = writes_taken "command overtook a write";
      running := false;
      run_ending := false;
      draining := true;
    case MODE:
      assert word.writes_before = writes_taken "command overtook a write";
      assert !running & !pipeline_busy "mode written while the core is not idle";
      core_mode := word.mode;
      ack := true;
    else
      error "unexpected word at the core";
    end;
  elsif !request_sync.sync & ack & !draining then
    ack := false;
  end;
end;

ruleset leg : leg_t; late_leg : boolean; late_request : boolean; finish : boolean do
  rule "frame clock rising edge"
    !legs[leg].high
  ==>
  var gated : boolean;
      input : boolean;
  begin
    gated := legs[leg].enable;
    if gated then
      core_edge(late_request, finish);
    end;

    -- enable synchronizer, reset directly by core_rst_n
    if !core_reset then
      input := select = leg & !legs[other(leg)].enable;
      synchronize(legs[leg].stage, input, late_leg);
    end;
    legs[leg].high := true;

    -- an enable that changes while its clock is high cuts a phase
    assert legs[leg].enable = gated "core_clk high phase cut";
  end;
end;

ruleset leg : leg_t do
  rule "frame clock falling edge"
    legs[leg].high
  ==>
  begin
    if !core_reset then
      legs[leg].enable := legs[leg].stage.sync;
    end;
    legs[leg].high := false;
  end;
end;

-- sys domain

procedure take_held ();
begin
  switch held
  case WRITE:
    transfer.kind := WRITE;
    undefine transfer.mode;
    undefine transfer.writes_before;
  case START:
    if !running_sync.sync & !stopping then
      assert !running "START taken while the core runs";
      transfer.kind := START;
      undefine transfer.mode;
      transfer.writes_before := held_writes;
    end;
  case STOP:
    if running_sync.sync & !stopping then
      assert running "STOP taken while the core is stopped";
      transfer.kind := STOP;
      undefine transfer.mode;
      transfer.writes_before := held_writes;
      stopping := true;
    end;
  case SELECT_FAST, SELECT_SLOW:
    if selected(held) != mode then
      mode := selected(held);
      restart := running_sync.sync & !stopping;
      stopping := false;
      control := DRAINING;
      switch_writes := held_writes;
      transfer.kind := DRAIN;
      undefine transfer.mode;
      transfer.writes_before := held_writes;
    end;
  else
    error "unexpected packet in config_regs";
  end;
  held := NONE;
  undefine held_writes;
end;

procedure transfer_done ();
begin
  clear_transfer(transfer);
  switch control
  case IDLE:
  case DRAINING:
    select := mode;
    control := SWITCHING;
  case WRITING_MODE:
    if restart then
      transfer.kind := START;
      undefine transfer.mode;
      transfer.writes_before := switch_writes;
      control := RESTARTING;
    else
      finish_switch();
    end;
  case RESTARTING:
    restart := false;
    finish_switch();
  else
    error "transfer completed during the mux switch";
  end;
end;

ruleset late : 0..31 do
  rule "sys_clk rising edge"
    true
  ==>
  var was_running : boolean;
      ack_seen : boolean;
      on_seen : array [leg_t] of boolean;
  begin
    synchronize(sys_reset_sync, !sys_reset, false);
    if core_reset | !sys_core_reset_sync.sync then
      synchronize(sys_core_reset_sync, !core_reset, false);
      return;
    end;

    -- register outputs at the edge
    was_running := running_sync.sync;
    ack_seen := ack_sync.sync;
    for leg : leg_t do
      on_seen[leg] := on_sync[leg].sync;
    end;
    synchronize(ack_sync, ack, late % 2 = 1);
    synchronize(running_sync, running, (late / 2) % 2 = 1);
    synchronize(ready_sync, core_ready, (late / 4) % 2 = 1);
    synchronize(on_sync[FAST], legs[FAST].enable, (late / 8) % 2 = 1);
    synchronize(on_sync[SLOW], legs[SLOW].enable, (late / 16) % 2 = 1);

    if stopping & !was_running then
      stopping := false;
    end;

    -- four-phase handshake, sys side
    switch handshake
    case HS_IDLE:
      if transfer.kind != NONE then
        request := true;
        handshake := HS_REQUEST;
      end;
    case HS_REQUEST:
      if ack_seen then
        request := false;
        handshake := HS_RELEASE;
      end;
    case HS_RELEASE:
      if !ack_seen then
        handshake := HS_IDLE;
        transfer_done();
      end;
    end;

    -- switch controller
    if control = SWITCHING & on_seen[mode] & !on_seen[other(mode)] then
      control := WRITING_MODE;
      transfer.kind := MODE;
      transfer.mode := mode;
      transfer.writes_before := switch_writes;
    end;

    if held != NONE & control = IDLE & transfer.kind = NONE & handshake = HS_IDLE then
      take_held();
    end;
  end;
end;

-- properties

invariant "both legs on"
  !(legs[FAST].enable & legs[SLOW].enable);

invariant "core clock stopped while the core is busy"
  (!legs[FAST].enable & !legs[SLOW].enable & !core_in_reset())
  -> (!running & !pipeline_busy & !draining);

invariant "core runs on a leg other than its mode"
  running -> legs[core_mode].enable;

liveness "every request answered and every switch finished"
  resets_allowed | (control = IDLE & handshake = HS_IDLE & !request & !ack);

cover "switch with restart" control = RESTARTING;
cover "sys reset during a switch" sys_reset & control != IDLE;
cover "core on the slow leg" running & legs[SLOW].enable;
cover "word received while the sys reset is held" sys_reset & held != NONE;
