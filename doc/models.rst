Models
======

Two parts of the engine hold state that is read in one place and written later, under rules of order
that are easy to get wrong: the slot pipeline, which reads a slot, adds a point and writes it back
four cycles later, and the mode switch, which moves commands and the clock selection between three
clock domains. Each has a small Murphi model in ``model/`` that is checked exhaustively with rumur.
``make model`` builds and runs both (Debian package ``rumur``, verifiers compiled with
``-O2 -mcx16``, two threads each, one model at a time). It fails on any error, an uncovered
``cover`` statement, a crash or a run over five minutes. It is not part of CI.

Slot pipeline
-------------

``slot_pipeline.m`` follows one channel cycle by cycle. The mapper steps a phase accumulator and
gives each cycle two pulses. The arbiter merges two pulses on one slot into one access of two
points, sends each access to lane ``slot mod 4``, and reads and sets the slot's tag. A transport
register then carries the access into stages A, R, M and W of its lane. Each lane has its own
array of rows. A read in A returns the row as it was at the start of the cycle, and a write in W
lands at the end of the cycle. In M the base is zero for a clear tag, else the sum in W when W holds
the same slot, else the data read in A. Nothing stalls.

The model uses the smallest window the configuration accepts (64 slots) and runs of two frames, so
that a run both reads back its own earlier frame and ends often. The step is held in units of 1/64
slot from 48/64 to 80/64, which is every step of the specification's range at that resolution. A
START begins at every step and at every fraction of a slot. At each run boundary the next run may
take a step of 0.75, 1.0 or 1.25, as the tracking loop could give it, and STOP may end acquisition.

Points are abstracted to the value 1, so a slot's value counts the points placed in it. Every
access carries the count that its slot must reach after it. Array words of slots with no access in
flight are made undefined at each run start, and a write of an old run once a new run has started
writes an undefined value, so any use of a stale word is a read of an undefined value and stops the
check. Idle pipeline fields are undefined as well, which keeps the state count down.

The model checks that:

- every access writes the count of its run's points on its slot so far, so each point lands
  exactly once,
- after STOP and drain, each slot with its tag set holds the count of the last run's points in it,
  and each slot with a clear tag received none,
- the two accesses of one cycle never go to one lane,
- no access with a set tag reads a row that W writes in the same cycle, or that M will write after
  the read,
- a sum is never forwarded from W to an access of another run, and two pulses of different runs
  are never merged,
- every access is written at most five cycles after its address (it takes four),
- a stopped pipeline drains and START is possible again (deadlock check).

Cover statements make sure that a window is checked after STOP, that a run boundary falls between
the two pulses of a cycle, that bases come from forwarding and from the array, and that two points
are merged.

Mode switch
-----------

``mode_switch.m`` holds the packet parser, ``config_regs`` with its switch controller, the
four-phase handshake to ``config_shadow`` and run control in the core, and the two legs of the
glitch-free mux. The frame clocks and sys_clk tick in any order, so the model makes no assumption
about their frequencies. A core clock edge is a rising edge of a leg whose enable is on, so the core
stops while both enables are off. Every synchronizer is two flops whose first stage may keep its
old value at one edge, so a change takes two or three edges of the receiving clock. The run end
after STOP and the drain of the slot pipeline take any number of core cycles.

The host sends write packets of two words: a register write, START, STOP, SELECT fast or SELECT
slow. ``config_regs`` holds one received packet. It refuses START and STOP outside their states, as
the interface describes, and starts a switch on SELECT of the other mode. A switch sends DRAIN, moves
the mux select once DRAIN is acknowledged, waits until the synchronized mux status shows the new leg
on and the old one off, sends the MODE write and, if acquisition was running, sends START. Either
reset can assert at any point and acts as the reset table of the interface gives. core_rst_n clears
the core, ``config_regs``, the mode register and both leg synchronizers at once, and each domain
leaves reset through its own synchronizer. sys_rst_n clears only the packet parser.

Each word that the core receives must be expected in its state, so START while running, STOP while
stopped and a MODE write while busy are errors. The model also checks that:

- the two leg enables are never on together,
- a leg enable changes only at its own falling edge, so no core_clk high phase is cut,
- the core clock is never off while the core runs or its pipeline is busy,
- the core never runs on a leg other than its mode,
- a command reaches the core after every write that the port accepted before it,
- at the end of a switch the new leg alone is on and the core's mode equals the mode register,
- from every state in which no further reset occurs, a state is reachable in which the handshake is
  idle and no switch is under way (every request is answered, every switch finishes).

The last property is a Rumur liveness property. Every state has a twin in which resets are no
longer allowed, so a reset cannot be the only way out of a state.

Results
-------

Both models were run with rumur 2025.02.02, two threads each, on the project machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - run time
   * - slot pipeline
     - 894,191
     - 1,527,901
     - 168 bytes
     - 22 s
   * - mode switch
     - 286,626
     - 12,216,275
     - 18 bytes
     - 21 s

Both pass. Each was also seen to fail on bad variants, listed below with the case that the
testbench takes from each counterexample.

.. list-table::
   :header-rows: 1

   * - variant
     - counterexample
     - testbench case
   * - no forwarding from W
     - step 61/64, slot 1 hit by pulse 1 of cycle 0 and pulse 0 of cycle 1, the second access uses
       an array word not yet written
     - step 0x3D0000 from START: pulses 21 and 22 share slot 20 in adjacent cycles, every slot sum
       matches the reference
   * - tag ignored in M
     - step 56/64, the first access of a slot in a run uses an array word that the run has not
       written
     - two runs back to back, the second run's slots start from zero
   * - tag clear before pulse 0 when a run boundary falls between the pulses
     - step 50/64 then 80/64, an access of the old run uses a word that the early clear has
       invalidated
     - one-frame runs at step 0x3C0000 and a 64-slot window, so boundaries fall between the pulses
       of a cycle, every run's sums and point count match the reference
   * - window of 8 slots
     - step 71/64, a slot is read in the cycle in which W writes it
     - WINDOW below 6 is refused and sets STATUS bit 24
   * - window of 4 slots
     - step 75/64, a read misses a write still in M
     - as above
   * - last write of a run dropped
     - step 72/64, STOP, the window after STOP differs
     - STOP, then DUMP of both channels against the reference
   * - leg enable without the falling-edge stage
     - the fast leg turns on at its rising edge after core_rst_n, the first core_clk high phase is
       cut
     - 40 switches at random phase, no core_clk phase under half the fast period (5.556 ns at
       90 MHz, 6.667 ns at 75 MHz)
   * - enable not gated by the other leg's enable
     - SELECT slow while stopped, the slow leg turns on before the fast leg is off
     - as above
   * - mux select moved without DRAIN
     - SELECT slow while stopped, the fast leg turns off while DRAIN is still in flight and the
       core clock stops with the drain under way
     - SELECT during a run, the run is abandoned and run 0 starts on the new clock
   * - DRAIN acknowledged before the pipeline is empty
     - the core clock stops with accesses in flight
     - as above, with the slot sums of the next run checked
   * - mux status never seen
     - the switch waits for ever (liveness)
     - STATUS bit 2 falls after every switch
   * - START taken while the pipeline drains
     - START right after STOP reaches the core while accesses of the last run are in flight
     - STOP, then START as soon as ``pkt_in_ready`` allows, in the slow mode
   * - synchronizer with unbounded delay
     - START, START: the second is taken while the core runs
     - START twice back to back, the second is refused

Decisions
---------

These rules were needed to make the models pass. The specification states each of them.

- A clear tag wins over forwarding in M. The order is free in practice, because the model also
  passes with forwarding first: a run starts at slot 0 or 1, and the old run's accesses still in
  flight are on the last slots of the window.
- At a run boundary between the two pulses of a cycle, pulse 0 reads and sets its tag first, then
  the table is cleared, then pulse 1 reads and sets its tag.
- ``config_shadow`` takes START only while ``core_idle`` is high. A START that arrives while the
  slot pipeline still drains the last run is acknowledged when the drain ends.
- ``config_regs`` checks START and STOP against ``core_running`` only when the handshake is idle,
  and ``core_running`` and the acknowledge cross through the same kind of two-flop synchronizer.
- ``config_regs`` holds one received write or command. The hold is cleared by core_rst_n only, so
  a packet whose last word was accepted survives sys_rst_n.
- A switch moves the mux select only after DRAIN is acknowledged, and writes the mode to the core
  only when the synchronized status shows the new leg on and the old one off.
- SELECT while a STOP is still completing its run abandons that run without a record and does not
  restart acquisition.
- core_rst_n clears both leg enables at once and may cut a core_clk phase. That is accepted because
  the whole core is in reset. The specification must also say what DUMP returns after a core reset
  and before the next START. We propose that core_rst_n clears the slot tags, so that such a dump
  sends zeros.

The minimum window follows from the same model. A slot is hit again either in the next cycle or at
least ``L/2.5`` cycles later, and the pipeline is safe when that is more than three cycles. The model
passes with a window of 16 slots and fails with 8 and 4. The configuration's minimum of 64 keeps a
wide margin.

What the models leave out
-------------------------

The slot pipeline model has one channel, because both channels share every control field. Point
values, the 32-bit saturation, the mirror and tracker fed by the write stream, and the gate unit are
not modelled. A WINDOW change, which can give a partial first frame, a drain by a mode switch and
the resets are left to the testbench. A step change at a run boundary is offered only to 0.75, 1.0
and 1.25. Steps finer than 1/64 slot are covered by arithmetic rather than search. For every step
in the range, the two slots of a cycle differ by 0, 1 or 2 and a slot recurs after one cycle or
after at least ``L/2.5`` cycles, and the model covers each of these cases.

The mode switch model has no DUMP, so the wait of a switch for a dump in progress is not checked.
Register reads, STATUS, the result FIFO and the formatter are left out, as are scan_mode and the
reset synchronizers' exact lengths. Resets of any length are explored, which includes the
specification's minimum. Clock frequencies are not modelled, so the phase limit of half the fast
period is checked only as the rule that a leg enable changes at its own falling edge. The figures
themselves are checked by the testbench's mode-switching run.
