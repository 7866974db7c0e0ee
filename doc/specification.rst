Montilla-LOS ranging engine specification
=========================================

Montilla-LOS is the dual-comb linear optical sampling engine of the fiber time-transfer instrument.
The block ``los_engine`` takes the target and reference balanced-detector samples from two 12-bit
converters and gives one range figure per averaging run. It is a single flat sky130hd layout with
eight 512x32 SRAM macros and a planned 38,000 placed standard cells, running at 90 MHz in the fast
mode for the 180 MHz comb pair (the 90 MHz grade, release 2.0) or at 75 MHz for the 150 MHz pair,
and 50 MHz in the slow mode. One layout serves both grades. What it shows at its ports and registers is fixed in the
Interface, and its modules and the signals between them in the Microarchitecture.

The design
----------

Each converter delivers four samples per core cycle, two for each comb pulse. The gate unit of a
channel weights the two samples of a pulse into one 16-bit point, so each channel produces two
points per cycle. The slot mapper, a phase accumulator stepped by the repetition-offset estimate,
gives each pulse a slot in an equivalent-time window of L slots (L = 64 to 2,048). Both channels
use the same slot for a pulse, because both detectors see the same pulses. The point is then added
into that slot of its channel's window, held in four SRAM macros per channel.

After N frames (1 to 256) a run ends. The peak fit interpolates the maximum of each window, the
range is the target peak minus the reference peak, and the tracking loop trims the mapper's step
so that the reference peak holds still. Results leave on the 32-bit packet port, where
configuration also arrives.

The data flows through the units in this order:

1. ``adc_capture`` registers both converter buses at the west pins.
2. ``gate_unit`` (one per channel) forms two points per cycle.
3. ``slot_mapper`` gives the slots and run boundaries, aligned with the points.
4. ``slip_arbiter`` merges equal slots, reads and sets the slot tags, and routes each access to the
   macro of its slot.
5. ``bank_rmw`` (one per macro) adds the point into the slot with a read-modify-write.
6. ``peak_fit`` follows the write stream of all lanes, fits each run's window, and hands the result
   to ``track_loop`` and ``result_path``.
7. ``result_path`` writes the record into the result FIFO, and ``packet_port`` sends it.

At the reset values (L = 2,048, N = 16, step 1.0) a run is 32,768 pulses, that is 16,384 core
cycles or about 182 us in the fast mode at 90 MHz (218 us at 75 MHz). Nothing in the slot path
queues or waits, so the sustained throughput is two points per channel per core cycle by
construction.

Units and size
--------------

The estimates below are for ``FIT_HALF_WIDTH`` h = 3. The count is measured at the first synthesis,
and h (1 to 4) is then chosen to bring the placed count nearest 38,000, because the mirrors, the
snapshot and the fit window all grow with h. Placed cells here exclude taps, fill and decap, and
from release 2.1 the 910 spare cells, which are counted apart (Microarchitecture, Spare cells).

Synthesis measured 39,878 cells at h = 3 (42,208 placed), 38,016 at h = 2 and 35,440 at h = 1
(37,743 placed, 38,953 after the clock tree and the ECO). The design therefore uses h = 1, a
three-point parabola over a five-slot mirror; the runs page gives the record. The largest single
cost over the estimates is the fit path, which keeps two mirror banks per channel.

.. list-table::
   :header-rows: 1

   * - unit (modules)
     - function
     - cells, estimate
   * - ``clock_reset`` (``clock_mux``, ``clock_gate``, ``bit_sync``, ``reset_sync``)
     - glitch-free core clock mux with a scan leg at the SW corner, sys test mux and sys reset
       synchronizer at the north pins
     - 80
   * - ``adc_capture``
     - input registers of both converter buses
     - 250
   * - ``gate_unit`` (two)
     - weighted sum, shift and saturation for two pulses per cycle
     - 5,500
   * - ``slot_mapper``
     - run control, phase accumulator, frame and run counters
     - 900
   * - ``slip_arbiter``
     - merge of equal slots, routing to lanes, tag access, transport registers
     - 900
   * - ``clip_tracker`` (release 1.1)
     - clipped flags of the run in progress and of the last closed run
     - 10
   * - ``slot_tags``
     - 2,048 run-valid flags in four groups of 512
     - 6,500
   * - ``bank_rmw`` (eight), ``sram_512x32``
     - read-modify-write pipelines with forwarding and saturating add
     - 6,400
   * - ``peak_fit``, ``seq_divider``
     - two mirror banks and a tracker per channel, fit sequencer, sequential dividers
     - 6,500
   * - ``track_loop``
     - PI step correction, step selection and reload, run index
     - 2,500
   * - ``result_path``, ``window_dump``
     - record assembly, drop count, window read-back, core side of the FIFO
     - 1,500
   * - ``packet_port``, ``config_regs``, ``config_shadow``, ``cdc_handshake``, ``async_fifo``
     - packet parser and formatter, registers, both crossings
     - 3,000
   * - total from synthesis
     -
     - about 34,000

Scan, the clock tree and repair are expected to add about 4,000 cells, which brings the placed
count near 38,000.

Slot pipeline
-------------

Lanes
~~~~~

Slot bits [1:0] select the lane, and bits [10:2] the row in the macro. Each lane serves one macro
of each channel, so there are eight ``bank_rmw`` pipelines in four lanes, and the target and
reference pipelines of a lane carry the same accesses. The even bank of a channel is lanes 0 and 2,
the odd bank lanes 1 and 3.

In each cycle ``slip_arbiter`` takes the two pulses' slots. Two equal slots become one access with
a point count of two and the sum of both points (17 bits). The arbiter reads and sets the tag of
each access, and attaches the tag, the count, the run bit and the first, final and last flags.
A transport register then carries the access toward its macro, because the farthest macro lies
about 4 mm from the arbiter.

Stages
~~~~~~

Every access passes four stages in its lane.

.. list-table::
   :header-rows: 1

   * - stage
     - action
   * - A
     - row address to the read port (port 1)
   * - R
     - the macro drives read data after the falling edge, and a register in the bank logic
       captures it at the next rising edge
   * - M
     - base value chosen (zero if the tag was clear, else the sum in W for the same slot and run,
       else the read data), then the points added with 32-bit saturation
   * - W
     - row and sum to the write port (port 0), and the same entry to the write stream for
       ``peak_fit``

M is the only forwarding point. An access one cycle behind another on the same slot has read the
macro before the older write arrives, so it takes the sum from W instead. Forwarding requires equal
run bits, and an access with a clear tag takes zero whatever W holds, so an old run's sum never
reaches a new run. The macro is never asked to answer a read and a write of one row in one cycle.

Tags and the run bit
~~~~~~~~~~~~~~~~~~~~

The SRAMs are never cleared. A flag per slot, shared by both channels, tells whether the slot was
written in the current run. The flags are grouped by lane, and each group needs only one read and
one set per cycle, because the two accesses of a cycle lie in different lanes (see below).

All flags clear in the cycle that holds the first pulse of a run. If that pulse is pulse 1, the
old run's access of pulse 0 reads its flag before the clear, and the new run's access reads clear
and sets its own flag in the same cycle. Accesses already in flight keep the tag value they
carry, so the clear cannot disturb them.

The run bit is the parity of the run index. It travels with the access to W, guards forwarding,
and steers the write stream into one of the two mirror banks of ``peak_fit``. The last access of a
run carries ``wr_last``.

Derived bounds
~~~~~~~~~~~~~~

The step is limited to 0.75 to 1.25 slots per pulse (0x300000 to 0x500000 in Q2.22). The lower
end keeps two pulses that are two positions apart on different slots (2 x 0.75 = 1.5) and limits a
slot to two points per frame. The upper end sets how soon a slot can come back. The bounds below
follow from that range and from L being a power of two of at least 64. The pipeline model
(``model/slot_pipeline.m``) checks them over every start phase and every step fraction that
matters, with the arbiter, tags, lanes and forwarding as described here.

*Two slots of one cycle never share a macro.* Pulse 1 is one step after pulse 0, so the integer
part of the phase moves by ``floor(frac(p) + s)``, which is 0, 1 or 2 for s between 0.75 and
1.25. Equal slots are merged. Slots that differ by 1 or 2 differ in bits [1:0], and they keep that
difference across a wrap because L, and the phase modulus 2,048, are multiples of 4. For example, at
step 1.0003 and L = 64 the pair (62, 0) falls in the even bank but on lanes 2 and 0. This also holds
when a run boundary with a new window length falls between the two pulses, since each slot is the
phase reduced modulo a multiple of 4.

*A slot recurs in the next cycle or at least 25 cycles later.* A pulse two or more positions after
another is at least 1.5 slots ahead of it, so within one pass over the window only neighbouring
pulses can share a slot. The pulse pairs that do are pulse 0 and 1 of one cycle (merged), and pulse
1 of one cycle with pulse 0 of the next, which needs a step below 1 (at 0.8 every fourth slot is
hit twice). Otherwise a slot comes back only after the phase has gone round the window. With two
pulses per cycle and s at most 1.25, that takes L / (2s) cycles, which for the minimum window is
64 / 2.5 = 25.6 cycles, so at least 25. A window of 4 or 8 slots can bring a slot back two or
three cycles later, when the older write has already left W but had not reached the macro at the
newer read. The configuration refuses windows below 64 slots, which keeps well clear of that gap,
and no further forwarding is built.

*Five-cycle bound.* Address to write takes four cycles for every access (A to W), inside the limit
of five. M holds the compare, the 32-bit saturating add and the write-data mux in one cycle, and
the R register gives it a full cycle of input.

Memories
--------

Each channel's window is 2,048 slots of 32 bits in four ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros behind the wrapper ``sram_512x32``. The wrapper writes on port 0 and reads on port 1, and
both clock pins run freely on core_clk. A slot reads as zero while its tag is clear. Read-back of a
window (``window_dump``) uses the read ports and the same tags, and is allowed only while
acquisition is stopped.

The SRAM Liberty is typical-only, so every path figure through a macro is an estimate and carries
a 10% derate. The points that need care are listed below.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - handling
   * - read data valid
     - after the falling edge, half a cycle (5.556 ns at 90 MHz, 6.67 ns at 75 MHz) to the capture
       register, estimate
     - capture register within 50 um of the read pin that it samples, in a fence under the
       macro with the rest of the bank's read side (Microarchitecture, Bank logic beside its
       macro), with at least +1.0 ns at ss at 90 MHz when the macro's clock to data is raised to
       the simulation model's 3.0 ns (an estimate)
   * - read data load
     - 27.6 fF at most per pin, estimate
     - one register input per pin
   * - address and mask slew
     - 0.04 ns limit that no cell meets
     - buffer within about 50 um, pins listed as macro-pin exceptions with that reason

Peak fit and tracking loop
--------------------------

Mirror
~~~~~~

A slot value in memory is a sum, and slots are hit unevenly. At step 0.8 every fourth slot gets two
points per frame, and at step 1.024 over 2,048 slots about 48 slots are skipped in every frame,
nearly the same ones each time. The fit therefore works on averages, and it needs each slot's
point count as well as its sum.

For each channel, ``peak_fit`` keeps a mirror of the 4h+1 slots within 2h of a centre c (5 slots at
h = 1, 13 at h = 3). For each slot it holds the latest sum written in the run and the count of points placed,
both taken from the write stream, so a slot skipped in the final frame still holds its run value.
The fit keeps a result only when the largest average lies within h of the centre, and it then uses
h averages on each side of that maximum. The mirror therefore reaches 2h from the centre. The
margin lets the peak move up to h slots between runs, one slot at h = 1, so the tracking loop's
gains must keep the peak's move per run well under a slot (see the Interface, Tracking loop).

There are two mirror banks per channel, and the run bit of the write stream steers each write into
one of them. When the last write of a run has left W and reached its bank, that bank becomes the
snapshot for the fit, and the other bank starts empty for the new run. The stream into the mirrors
passes through a short delay, so the new centre from the tracker is set before the first write of
the new run arrives. This matters when a run ends between the two pulses of a cycle.

Tracker and centre
~~~~~~~~~~~~~~~~~~

During the last frame of a run the tracker of each channel keeps the slot with the largest access
value. The access value is the point, or half the sum for two merged points, so a slot hit twice
per frame cannot pull the centre away from the peak. Running sums would do that, because at step
0.8 a doubled slot beside the peak wins with anything above half the peak's height. The next run's
mirror is centred on the tracker's slot. The first run after START, a mode switch or a reset has no
earlier tracker and is centred on slot 0.

Fit
~~~

The fit divides each of the 4h+1 sums by its count, scaled by 16. A slot with a count of zero is
filled from the mean of its hit neighbours, and the result is flagged as filled. The maximum is the
largest hit average. A least-squares parabola over the 2h+1 averages around it gives the vertex to
16 fraction bits. The exact arithmetic is in the Interface, section Peak fit.

A result is flagged lost in these cases:

- no slot of the snapshot was hit,
- the maximum lies more than h from the centre,
- the run's own tracker slot lies outside the snapshot, which catches a peak that left the mirror
  while a side lobe or noise inside it looks like a good fit,
- the run had no earlier tracker, so its centre was arbitrary.

Tracking loop
~~~~~~~~~~~~~

The PI loop takes the reference position error against SETPOINT and gives the step for a later
run. Run n is fitted while run n+1 goes on, and the corrected step is loaded at the start of run
n+2. A lost reference result leaves the integrator and the step unchanged, so the loop holds.

Holding is right for a single lost result, but a loop that has run the peak away holds a wrong step
for good, since every later result is lost too. So the loop counts lost reference results in a
row, and at the fourth it asks for a reload at the next run start. The reload goes back to the
step of the last run whose reference was found, with the integrator set to match, or to the
configured step where none was found since the last reload. A loss of signal so keeps the tracked
step, which can lie well away from the configured one after a long drift, and a runaway falls back
first to its last good step and then to the configured one. The record of that fourth result
carries a flag (word 5 bit 31), so the host sees each recovery. Four keeps one or two lost results,
such as the first after START or a run hit by a burst of noise, from throwing away a good
integrator. The fourth lost run's result arrives during the run after it, so the reloaded step is
in effect five runs after the first lost run.

The error is taken the short way round the window, so that a set point near slot 0 works, and the
integrator keeps eight fraction bits, so that an error under one step LSB per run still moves it.
Without them the loop ran away from a peak just below a set point of 0, and stood up to half a slot
off the set point (Design review, Review of later changes).

The reset gains KP 11 and KI 15 follow from the gain rule in the Interface at the reset run length
of 32,768 pulses: g = 32,768 x 2^-17 = 0.25 slot a run for a slot of error, and
32,768 x 2^-21 = 1/64 for the integrator. The gains planned first, KP 8 and KI 12, move the peak
eight times as far and were found unstable at this run length (Design review, Review of later
changes).

The configured step of the mode in effect wins over the loop. It is loaded at the first run after
START, after a mode switch, and at the first run boundary after a write to it. At that load the
integrator is cleared and any correction still in progress is discarded, because it was computed
from a run with the old step.

Minimum run length
~~~~~~~~~~~~~~~~~~

A run's fit must end before the next run closes, because the bank that holds its snapshot is the
mirror of the run after. The fit's cycle count follows from the sequential division, one quotient
bit per cycle. An average is at most 16 x 32,767 in magnitude (20 bits with sign), and the vertex is
clamped to plus or minus 65,536, so every quotient has 20 bits. Each division step takes 25 cycles:
22 in the divider and three to capture, fill and accumulate. The sequencer scans the 4h+1 averages
for the maximum, divides the 2h+3 averages around it again for the window sums, and then forms the
vertex in h + 25 cycles, because the last window sum takes one cycle for each of the h + 1 bits of
the largest parabola weight before the vertex division. So the fit takes
25 x (4h+1) + 25 x (2h+3) + h + 25 = 151h + 125 cycles, 276 at h = 1 and 729 at h = 4.

A run closes 12 cycles after its last pulse, when its last write reaches the mirror, and the fit
starts in the next cycle. Its result reaches the loop in the cycle after the fit ends, 151h + 138
cycles after the last pulse. A fit is abandoned when the next run closes while it is still running,
so the next run's last pulse must come at least 151h + 126 cycles after this run's. The Interface
gives both figures for each h. A run of the Interface's 1,024 core cycles (N x L >= 2,560 slots at
step 1.25) leaves enough time at every h. Shorter runs are allowed. When a run closes while the fit
of the run before is still busy, that earlier fit is abandoned and counted as dropped, and the run
that just closed is fitted.

The mirror banks are given out in turn at each run's first write, not by the run bit, so a fit
that is still busy when acquisition stops and starts again, or when a switch abandons a run, keeps
its bank. After an abandoned run, the next run takes over the abandoned run's bank.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source and pin
     - period
     - notes
   * - fr_fast
     - ``fr_fast_clk``, SW corner
     - 11.111 ns (90 MHz grade), 13.333 ns (75 MHz grade)
     - frame clock of the fast pair
   * - fr_slow
     - ``fr_slow_clk``, SW corner
     - 20.0 ns
     - frame clock of the slow pair, unrelated to fr_fast
   * - core_clk
     - generated at the clock mux output, SW corner
     - fr_fast's period, 20.0 or 40.0 ns
     - follows the mode
   * - sys_clk
     - ``sys_clk``, north edge
     - 16.0 ns
     - asynchronous to all others
   * - scan_clk
     - ``scan_clk``, SW corner
     - 40.0 ns
     - scan shift only

The three modes share one layout and one clock tree. Each mode has its own constraint set, and
static timing holds the mode's select signals by case analysis. The constraints take the grade
(``GRADE`` 90 or 75), which sets fr_fast's period, its 3% setup uncertainty and the bound on
every crossing and asynchronous input (one fast period). The layout is built at 90 MHz and signed
off at both grades.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - sys domain clock
     - case analysis
   * - ``fast``
     - fr_fast
     - sys_clk
     - scan_mode = 0, scan_en = 0, mux select fast
   * - ``slow``
     - fr_slow
     - sys_clk
     - scan_mode = 0, scan_en = 0, mux select slow
   * - ``shift``
     - scan_clk
     - scan_clk
     - scan_mode = 1, scan_en = 1

Mode switch
~~~~~~~~~~~

The mode register is in the sys domain and is written by a SELECT command. A switch runs in this
order:

1. The switch controller in the sys domain takes SELECT after every write accepted before it, and
   sets STATUS bit 2.
2. It sends a drain through the configuration channel. The core abandons the run in progress, lets
   the slot pipeline drain and lets a dump in progress finish, then acknowledges.
3. The mux select changes. The old leg's enable synchronizer, on the old frame clock, drops the
   enable after that clock's falling edge, and core_clk stays low.
4. The new leg's enable synchronizer sees the old leg off, waits two rising edges of the new clock
   and enables on its next falling edge.
5. The core runs on the new clock. If acquisition was running, run 0 starts with the new mode's
   configured step, and STATUS bit 2 clears.

A leg's enable changes only while that leg's clock is low, and the mux output is low between the
two legs. Every high phase of core_clk is therefore a whole high phase of one frame clock, and
every low phase contains a whole low phase of one of them. The shortest phase is half the fast
period, 5.556 ns at 90 MHz and 6.667 ns at 75 MHz. The required 6.67 ns limit was written
for the 75 MHz clock, and at 90 MHz we read it as half the fast period, which the clock switch
checks apply at both grades. Because the pipeline is empty before step 3, the macros see no access while
core_clk pauses. The switch model (``model/mode_switch.m``) checks this handshake, and the
testbench's switch run repeats it 40 times at random phase with short frames.

The enable synchronizers of the two legs run on the frame clocks, are reset directly by
``core_rst_n`` and stay out of the scan chains.

Test clock muxes
~~~~~~~~~~~~~~~~

scan_clk is a third leg of the core clock mux. Each leg is a NAND gate and one NAND merges the
three, and ``scan_mode`` turns the two frame legs off and the scan leg on. A plain mux by the north
pins replaces sys_clk with scan_clk to form ``sys_clk_int``. ``scan_mode`` is static during test,
so neither path needs glitch protection. Leaving test is another matter: during shift the mode
register is a scanned flop, so the leg synchronizers may hold both enables high when
``scan_mode`` falls, and core_clk would then carry both frame clocks. The Interface therefore
requires ``core_rst_n`` low while ``scan_mode`` falls. In shift mode scan_clk crosses the block
from the SW corner to the north mux, which only the 40 ns period has to cover.

Resets
------

The effect of each reset alone is given in the Interface, section Resets. ``core_rst_n`` asserts
asynchronously in the core: it clears the core_clk synchronizer at the SW corner and the leg
enable flops directly, and the core is released through that synchronizer. On the sys side both
pins pass through synchronizers at the north pins (``sys_rst_sync_n``, ``sys_core_rst_sync_n``)
whose two flops carry the assertion as well as the release, so each reset reaches the sys
registers just after a sys_clk edge. An enable or a data word from one reset domain into the other
then never moves between edges. A core reset that cleared the FIFO's write pointer at once would
otherwise show the reader a stale pointer for a cycle, so the read side takes the write pointer
through three stages and always sees its own reset first. The parser's reset is a third stage of
the sys_rst_n synchronizer, one edge after the formatter's, so that a word taken at the edge where
the port's reset asserts still reaches the registers. Note that core_clk is stopped during a core
reset, and the core releases on fr_fast once the fast leg is enabled again.

The minimum length of a reset pulse is set so that every synchronizer that carries it sees at
least three cycles of its own clock: two to pass the reset through its stages and one for the
logic behind it to act. The slowest functional clock of any synchronizer is 20 ns (fr_slow, and
core_clk in the slow mode), which gives 60 ns. A core reset also goes through the sys-side
synchronizer at 16 ns, another 48 ns if the two are counted in series. We set the minimum at
200 ns, nearly twice the sum. The third stage of the sys_rst_n synchronizer, for the parser, adds
one sys_clk cycle, well inside that. Because the sys-side synchronizers take the assertion through
their flops, sys_clk must run while either pin is low, at power-up too. The reset runs of the
testbench use exactly this length. In ``scan_mode`` the synchronizers are bypassed.

On the sys side the assertion leaves a synchronizer's last stage at a sys_clk edge and must settle
through the reset tree, the cleared registers and the logic behind them within the cycle. The
timer stops at clear pins by default, so ``make check-reset-assertion`` times these paths with the
clear arcs enabled, at ss in both functional modes at 90 MHz, to the packet outputs (with their
6.4 ns output delay) and to every register behind them.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - configuration writes and commands
     - sys to core
     - ``cdc_handshake``, four-phase request and acknowledge with a 40-bit word, one in flight
   * - result records and dump words
     - core to sys
     - ``async_fifo``, 16 words of 34 bits, Gray pointers with two-stage synchronizers (three for
       the write pointer into sys)
   * - status (running, dumping, idle, ready, mode, switch done)
     - core to sys
     - ``bit_sync`` on each level signal
   * - mux select
     - sys to fr_fast and fr_slow
     - leg enable synchronizers in ``clock_reset``
   * - resets
     - pin to each domain
     - ``reset_sync``, asynchronous assertion in the core, assertion at sys_clk edges on the sys side

Writes and commands share one channel. A command therefore takes effect after every write that was
accepted before it, and a START cannot overtake the configuration written for it. The sys side
holds ``pkt_in_ready`` low until the word in flight is acknowledged. In the core, a write lands in
the pending copy and moves to the active copy in the cycle of the next run's first pulse. The
Interface gives 64 core cycles as the latest write that is sure to reach the next run, which covers
the request and acknowledge synchronizers with a wide margin.

The write side of the FIFO counts free entries from the synchronized read pointer, so its count
can be low but never high. A record is written only when all six words fit. Otherwise it is
dropped whole and counted in the next record. The fit, the loop and the slot pipeline never wait
for the packet port.

Ports and budgets
-----------------

Port budgets count from the mean clock arrival at the port registers. No port has logic ahead of
its first register. The internal budget is the period less the external delay and the setup
uncertainty (3% of the period).

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - external delay
     - internal budget
   * - converters, fast
     - ``adc_tgt_data[47:0]``, ``adc_ref_data[47:0]``
     - west, south half
     - 6.0 ns max, 1.0 ns min, from fr_fast
     - 11.111 - 6.0 - 0.333 = 4.78 ns at 90 MHz, 13.333 - 6.0 - 0.40 = 6.93 ns at 75 MHz
   * - converters, slow
     - same
     - same
     - 9.0 ns max, 1.0 ns min, from fr_slow
     - 20.0 - 9.0 - 0.60 = 10.40 ns
   * - packet input
     - ``pkt_in_data``, ``pkt_in_last``, ``pkt_in_valid``, ``pkt_out_ready``
     - north
     - 6.4 ns max, 0 min, sys_clk
     - 16.0 - 6.4 - 0.48 = 9.12 ns
   * - packet output
     - ``pkt_out_data``, ``pkt_out_last``, ``pkt_out_valid``, ``pkt_in_ready``
     - north
     - 6.4 ns max, 0 min, sys_clk
     - 9.12 ns clock to pin
   * - test
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - 12.0 ns, shift mode, scan_clk
     - 40.0 - 12.0 - 1.20 = 26.8 ns
   * - clocks and core reset
     - ``fr_fast_clk``, ``fr_slow_clk``, ``scan_clk``, ``core_rst_n``
     - west, at the SW corner
     -
     -
   * - sys clock and reset
     - ``sys_clk``, ``sys_rst_n``
     - north
     -
     -

At the converter inputs the 1.0 ns minimum delay covers the 50 ps hold uncertainty and the capture
register's clock arriving later than the mean, by at most half the 0.7 ns skew.

Timing exceptions
-----------------

Apart from the case analysis that selects each mode (see Clocks and modes), the constraints hold
one kind of exception. A path between unrelated clocks, or from or to a pin that carries no timed
data in the mode, keeps a bound of one fast period, 11.111 ns at 90 MHz and 13.333 ns at 75 MHz
(``set_max_delay -ignore_clock_latency``), and loses
its hold check (``set_false_path -hold`` with the same ``-from`` and ``-to``). The two commands of
a pair therefore reach the same endpoints. The table gives, for each pair in
``constraints/los_engine.sdc`` (by its comment, and its lines in release 2.0), the endpoints that
it reaches and why each of them is there. In the fast and slow rows the selected frame clock is
fr_fast in the fast mode and fr_slow in the slow mode, and the other frame clock is the one not
selected. Antenna buffers are the buffers with an open output (``antload*``) that the router's
antenna repair places instead of diodes. Each of them is an endpoint on the net that it protects.

.. list-table::
   :header-rows: 1

   * - exception (lines)
     - modes
     - from, to
     - endpoints
     - what is reached, and why
   * - crossings (112, 114)
     - fast, slow
     - core_clk and the selected frame clock, to sys_clk
     - 45
     - Ten first stages of synchronizers (FIFO write pointer 5, acknowledge 1, core state 2, status
       2). The 35 packet output flops (``pkt_out_data``, ``pkt_out_last``, ``pkt_out_valid`` and
       the formatter's packet flag) that read a FIFO entry, which was written before its pointer
       crossed and holds until it is read.
   * - crossings (112, 114)
     - fast, slow
     - sys_clk, to core_clk and the selected frame clock
     - 169
     - The 160 flops of ``config_shadow`` and the acknowledge flop, which take the handshake word
       while it is held. Seven first stages of synchronizers (request 1, FIFO read pointer 5, the
       selected leg's enable 1). The scan input of the second core reset synchronizer stage, which
       follows the lockup latch and is used only in shift.
   * - crossings (112, 114)
     - fast, slow
     - core_clk and the selected frame clock, to the other frame clock
     - 1
     - First stage of the other leg's enable synchronizer, which reads the selected leg's enable.
   * - crossings (112, 114)
     - fast, slow
     - the other frame clock, to core_clk and the selected frame clock
     - 1
     - First stage of the selected leg's enable synchronizer, which reads the other leg's enable.
   * - crossings (112, 114)
     - fast, slow
     - the other frame clock, to sys_clk
     - 1
     - First stage of the status synchronizer of the other leg's enable.
   * - crossings (112, 114)
     - fast, slow
     - sys_clk, to the other frame clock
     - 1
     - First stage of the other leg's enable synchronizer, which reads the mux select.
   * - crossings (112, 114)
     - shift
     - each of the six pairs of scan_clk with core_clk, fr_fast and fr_slow
     - 1 each
     - First stages of the two leg enable synchronizers (four pairs) and of the status synchronizers
       of the two leg enables (fr_fast and fr_slow to scan_clk, which clocks the sys flops in shift).
   * - reset pins (125, 127)
     - fast, slow
     - from ``core_rst_n`` and ``sys_rst_n``
     - 14
     - Reset pins of the two core reset synchronizer stages. Reset pins of the six leg enable flops,
       which ``core_rst_n`` resets directly. Their first stages are synchronizers, and the others
       still see their reset value at the data input when the reset is released. The data inputs
       of the first stages of the two sys-side synchronizers, which assert and release at sys_clk
       edges. The pin inputs of the four scan bypass muxes (core, sys core, sys and the parser's
       late sys stage), where ``scan_mode`` = 0 stops the path. Count of release 3.2's layout.
   * - reset pins (125, 127)
     - shift
     - from ``core_rst_n`` and ``sys_rst_n``
     - 4,451
     - In shift ``scan_mode`` bypasses the synchronizers, so both pins reach every asynchronous set
       and clear pin directly, as well as the data inputs of the sys-side synchronizers' first
       stages. The tester holds both pins inactive while the chains shift, which the comment on
       these lines gives as the reason in shift. Count of release 3.2's layout.
   * - chain inputs (195, 197)
     - fast, slow
     - from ``scan_in[7:0]``
     - 12
     - Scan inputs of the eight first flops of the chains, which shift only in the shift mode, and
       four antenna buffers and diodes on those nets.
   * - chain outputs (199, 201)
     - fast, slow
     - to ``scan_out[7:0]``
     - 8
     - The eight chain outputs.
   * - functional inputs (171, 173)
     - shift
     - from the converter and packet inputs (131 pins)
     - 184
     - The 96 converter capture flops. The 83 packet port and FIFO read flops that take a packet
       input or ``pkt_out_ready`` (input word and flags 35, output word and flags 35, response and
       abort state 3, FIFO read pointer 10). Five antenna buffers and diodes on those nets. No
       functional data moves while the chains shift.
   * - functional outputs (175, 177)
     - shift
     - to the packet outputs
     - 35
     - The 35 packet output pins.

For one command of each pair the rows add up to 253 endpoints in the fast mode, 253 in the slow
mode and 4,659 in the shift mode. The first stage of each leg enable synchronizer is reached by
two crossings (from the other leg and from the select), so the distinct endpoints are 251, 251
and 4,657.

Sign-off counts 22 exceptions, which matches the 12 commands above and the 10
``set_case_analysis`` commands, one for each line. Its figure of excepted endpoints adds up every
command of every mode, with each pass of the crossing loop counted apart and the case analysis
counted as none. Both commands of each pair count, which gives 2 x (253 + 253 + 4,659) = 10,330
excepted endpoints, of 70,246 timed endpoints on the release 2.0 layout.

The counts are generated by ``constraints/exception_counts.tcl``, which the layout tool runs once
for each mode (``MODE`` set to fast, slow or shift). It reads the final layout with the slow
Liberty, records each exception with its line as the constraints are read, and counts the timing
endpoints in the fanout of the exception's ``-from`` objects that belong to its ``-to`` objects. A
clock stands for the registers that it clocks in the mode and the ports timed against it. ``make
exception-counts`` runs it, and ``make signoff`` runs that step. The figures above come from the
release 2.0 layout (run 24), and they match that run's count of 10,330 at both grades, except
the two reset rows, which are counted on release 3.2's layout after its sys-side synchronizers
changed. Release 1.0's layout had 10,350, of 70,168 (run 19).

Floorplan
---------

Outline
~~~~~~~

The outline is 3:2 and sized for 45% utilization, counted as the macros plus the placed standard
cells other than fill and decap, over the core area. It was fixed at the RTL freeze from the
cell area measured then, and the flow takes it from fixed settings, so a later netlist change
moves no edge that the chip top has floorplanned around. The utilization then follows the
netlist and is reported as measured.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - macro area
     - 8 x 683.1 x 416.54 um = 2,276,308 um2
   * - standard cells at the freeze, grown for scan, taps, the tree and repair
     - 390,218 um2 synthesized x 1.42 = 554,110 um2
   * - core area at 45%
     - (2,276,308 + 554,110) / 0.45 = 6,289,818 um2
   * - core margin
     - 19.78 um (43 sites) at the sides, 19.04 um (7 rows) at the top and bottom
   * - core width
     - 1.5 x 2,080.09 um - 2 x 19.78 um, rounded up to 6,697 sites = 3,080.62 um, where 2,080.09 um
       is the die height that gives that core area at 3:2 with these margins
   * - core height
     - 3,120.18 / 1.5 - 2 x 19.04 um, rounded up to 751 rows = 2,042.72 um
   * - core
     - 3,080.62 x 2,042.72 um = 6,292,844 um2
   * - die
     - 3,120.18 x 2,080.80 um = 6,492,471 um2, aspect 1.4995

The growth factor 1.42 covers scan, taps and placement repair on the synthesized cell area, as
measured on the trial netlist. The floorplan check fails on any other die.

Macro placement
~~~~~~~~~~~~~~~

In R0 orientation the macro has its write port (``din0``, ``addr0``) on the south edge with
``clk0``, ``csb0`` and ``web0`` on the west edge, and its read port (``dout1``, ``addr1``) on the
north edge with ``clk1`` and ``csb1`` near the NE corner. Pins lie on two opposite long edges, so
every macro keeps a routing channel on both.

The target channel's four macros form the north row, with the even bank (lanes 0 and 2) to the west
and the odd bank (lanes 1 and 3) to the east. Channels of about 55 um lie between the macros and
above the row, and the row spans 4 x 683.1 + 3 x 55 = 2,897 um of the 3,080.62 um core width. The
reference channel's four macros form a two-by-two block on the east side below the north row.

Each macro is oriented so that its read port faces its ``bank_rmw`` logic, because the read has
half a cycle and the write a full one. The north row is therefore flipped (MX), so its read pins
face south toward the logic below it. The two rows of the reference block face each other (upper
row MX, lower row R0) across a channel that holds their bank logic. The clock pins then sit at
opposite corners of each macro (``clk0`` by the write port, ``clk1`` by the read port), and the
tree reaches both.

As built, every macro is turned by 180 degrees (R180, ``S`` in the DEF), so that every read port
faces south with its address pins at the west end, and the floorplan check holds each macro to
it. The north row stands at y = 1,585.26 um with the target banks of lanes 0, 2, 1 and 3 from west
to east at x = 148.12, 886.22, 1,624.32 and 2,362.42 um in release 2.0. The reference block has lanes 0 and 1 at
y = 964.26 um and lanes 2 and 3 at y = 294.96 um, in the two eastern columns, with 204 um below
the north row and 253 um between its rows. From release 2.1 the row starts at x = 147.66 um, on
the site grid at or west of its ideal place, so that the east channel keeps its full 55 um, and
each bank's read side (capture register, M stage and write registers) stands in a fence under
its macro's read pins. Only the A-stage registers stay west with the arbiter, so the channels
below the fences carry the wires to and from them. In R180 each macro's ``clk0`` lies on its
east edge near the top and ``clk1`` on its south edge near the west end, about a millimetre apart,
and the tree gives each of them a branch of its own (Clock tree).

The remaining logic follows the data from the SW corner:

- ``clock_reset`` (core part) at the SW corner beside the clock pins,
- ``adc_capture`` and both gate units along the west edge,
- ``slot_mapper``, ``slip_arbiter`` and ``slot_tags`` in the middle of the SW area, from where the
  transport registers reach both macro groups,
- ``peak_fit``, ``track_loop`` and ``result_path`` between the two macro groups,
- ``packet_port``, ``config_regs``, the sys sides of the crossings, the sys test mux and the sys
  reset synchronizer under the west end of the north row, where the packet pins enter.

Pins
~~~~

Converter data enters on the west edge, south half. The frame clocks, ``scan_clk`` and
``core_rst_n`` enter at the SW corner. The packet port, ``sys_clk`` and ``sys_rst_n`` are on the
north edge above the westmost channel. The other test pins are on the south edge. Signals route on
met1 to met4.

Clock tree
----------

core_clk runs from the mux at the SW corner to every flop and both clock pins of every SRAM. With
the north row flipped as above, the farthest SRAM clock pin (``clk1`` of the NE macro) is about
4.5 mm away in Manhattan distance. The stock tree builder is not expected to meet the targets
over that distance at the slow corner, so the upper tree is placed by script. A trunk of clkbuf_16
stages about 1.2 mm apart runs on wide met4 from the mux to a central tap, and balanced branches
lead from there to the north row, the east block and the logic. The builder works only below the
taps.

.. list-table::
   :header-rows: 1

   * - core_clk segment, ss corner with 5% derate
     - budget
   * - pin buffer and glitch-free mux with its scan leg
     - 1.0 ns
   * - trunk and branch, 4.5 mm of clkbuf_16 on wide met4
     - 1.9 ns
   * - leaves
     - 0.5 ns
   * - insertion delay, total (limit 3.8 ns)
     - 3.4 ns
   * - skew aim (limit 0.7 ns)
     - 0.4 ns

The tree is the same in both functional modes, and it must meet both limits from either frame
clock. Arrivals at the SRAM clock pins rest on the typical-only SRAM model, so the figures that
include them are estimates.

The tree as built departs from the budget, each change measured (runs 4 to 9 and 13 to 17 on the
runs page). The mux is a NAND gate per leg and a NAND merge, with scan_clk as a third leg, in place
of an AND-OR mux and a separate test mux: about 0.6 ns from the pin to the mux output at ss,
against 1.29 ns. The trunk is one clkinv_16 stage over 1.9 mm to the central tap, where a bank of clkinv_8
feeds one clkbuf_16 driver per register group and a clkbuf_16 tap buffer at the group's centre,
because a clkbuf_16 stage cost 0.5 to 0.64 ns against about 0.3 ns for the inverter. Each SRAM
clock pin is a group of its own, since a macro's two clock pins lie on opposite sides of it about
a millimetre apart, and its tap buffer drives the pin alone. A branch of 1,500 um or more skips the
bank: it takes the trunk's end and an odd number of clkinv_16 repeaters at equal steps (one up to
3,000 um, three up to 4,500 um), so the far SRAMs and the east register groups no longer set the
tree. The
stock builder builds one leaf level of clkbuf_8 and clkbuf_16 under each register group of at
most 400 um, and an ECO stage balances the branches on extracted wires.

On the release 1.0 layout the insertion at ss is 3.523 ns in the fast mode and 3.581 ns in the
slow mode, with 0.455 ns of skew, and on the release 2.0 layout 3.571 and 3.632 ns, with 0.488 ns. The ECO stages legalize with every earlier cell held in place, so
the shift-mode hold repair no longer moves the tree. The flow stops before the GDS when the
insertion at ss is over 3.70 ns in either mode, which keeps 0.1 ns of the limit for later changes,
and from release 3.1 on also when the skew at ss is over 0.50 ns. Release 3.1 gives each read-side
fence a branch of its own and balances every clock pin into a window on the routed layout
(Microarchitecture, Clock tree balance).

sys_clk stays local to the north pins, where its test mux and reset synchronizer sit, and serves
only the packet side. Its limits are 3.0 ns insertion and 0.5 ns skew.

The project's clock-target script measures, on the routed database, the latest arrival and the
spread over every flop and SRAM clock pin, for each clock, functional mode and corner. It fails
above the limits given here.

Power
-----

The grid straps and the core ring use met4 and met5 only, over met1 rails in the standard-cell
rows. Over the macros, met5 straps reach their met4 ``vccd1`` and ``vssd1`` pins. The nets
are ``VPWR`` and ``VGND``, fed by the chip top at the block edge, and those feed points are the
sources for the drop analysis.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - SRAM, each at 75 MHz
     - 8 mW, estimate: 4.16 mW from the Liberty's clock pins plus 3.84 mW in the sign-off power
       setting
   * - SRAM, each at 90 MHz
     - 9.6 mW, estimate: 4.99 mW from the Liberty's clock pins plus 4.61 mW in the sign-off power
       setting
   * - SRAM, eight
     - 64 mW, estimate
   * - logic, planned estimate
     - about 40 mW (68 mW measured on the release layout, Estimates below)
   * - current per rail at 1.8 V
     - about 60 mA planned, 73 mA measured (131.7 mW on the release layout, estimate)
   * - static drop limit per rail
     - 3% (54 mV)

The SRAM clock pins are never gated, so the Liberty part of the macro power is always present.
How the 3% is shared with the chip top is given in the integration notes. Because the SRAM power
comes from a typical-only model, the drop figures are estimates.

Scan
----

Every functional flop becomes a scan flop, except the leg enable synchronizers of the clock mux.
There are eight chains, balanced within 10%, shifted at 25 MHz on scan_clk. The sys-domain flops
form the head of their own chain, and core flops fill the rest of it behind a lockup latch. No
chain ends on the first stage of a synchronizer. The scan ports are declared in the RTL, with
``scan_out`` tied low, and the chains are stitched after the floorplan. From release 2.2 the last
flop of each chain drives its ``scan_out`` pin through a gate enabled by ``scan_mode``, so the pins
stay low in functional use. The gate exists only in the layout, since the RTL has no chains.
Shifting in scan mode is unchanged apart from the gate's delay.

Estimates
---------

These figures rest on the typical-only SRAM model and stay estimates until a characterized view
exists:

- the half-cycle read path and every other timing path through a macro,
- the read data pin load and the arrivals at the SRAM clock pins,
- the 8 mW per macro and the current and drop figures built on it.

The 40 mW of logic power was an estimate of another kind. The workload's activity on the release
layout gives 131.7 mW in all, of which the SRAMs take 64.0 mW and the clock network 23.2 mW, so
the logic takes about 68 mW rather than 40 mW. The drop at that power is 0.04% per rail when the
block is fed at its met5 pins.

RTL freeze
----------

The RTL was first frozen as of commit ff123c8 (the NAND clock mux, taken for the insertion delay).
The freeze moved to commit a6c1110, the last change to ``rtl/``, for the tracking loop: the
review of later changes (row 1) found the reset gains unstable at the reset run, with nothing to
recover a loop that had run away, and its review in turn found rows 7 to 13. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test. At the new freeze the
design measured 35,958 cells from synthesis, 502,834 um2 of standard cells after layout (41,566
cells without taps, fill and decap, 39,879 at placement), 2,276,308 um2 of macros, and the fixed
die of 3,120.18 x 2,080.80 um (6.49 mm2) at 45.2% utilization.

For release 2.0, the 90 MHz grade, the RTL is frozen at commit 1a089a3, which applied release
1.1's clipped-flags patch to the sources in place. The 90 MHz plan (Microarchitecture, Timing at
90 MHz) needs no RTL change, and the first full pass at 90 MHz was routed on that RTL (runs 22
and 23). The routed layout of run 23 has 40,982 cells at placement and 42,560 final (without
taps, fill and decap), 509,291 um2 of standard cells, on the same die. From this freeze on, the
same rule holds: an RTL change needs a reason from a report, a review or a failing test.

Release 2.2 is a metal-only revision of release 2.1's layout, and its RTL change is applied as a
patch to a copy of the frozen sources. ID reads 0x4C4F5302, whose low byte gives the revision, and
a read of STATUS now clears the bad packet count as it clears the refused flag (Interface,
Registers). Before, the count was cleared only by a core reset.

Release 3.0 gates the clocks of registers that do not load, on release 2.2's function (Microarchitecture,
Power). Its RTL is frozen at commit 8d253e3, the last change to ``rtl/``, after the first full pass
(run 36) showed the result FIFO's words as one memory on sixteen gated clocks. The layout of the
release has 43,265 placed cells with the spares and 512,278 um2 of standard cells on the same die.
The same rule holds from this freeze on.
