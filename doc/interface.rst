Interface
=========

This is what the engine shows at its ports and registers. A testbench can be written from it
alone. Sizes and rules that verification needs are given here once. The clocking plan, the floorplan
and the derivations are in the Specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``fr_fast_clk``
     - in
     - 1
     - own
     - frame clock of the fast comb pair, 90 MHz (180 MHz pair) or 75 MHz (150 MHz pair)
   * - ``fr_slow_clk``
     - in
     - 1
     - own
     - frame clock of the slow comb pair, 50 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``adc_tgt_data``
     - in
     - 48
     - core_clk
     - target converter, four signed 12-bit samples, sample k in bits 12k+11..12k
   * - ``adc_ref_data``
     - in
     - 48
     - core_clk
     - reference converter, same layout
   * - ``sys_clk``
     - in
     - 1
     - own
     - packet port clock, 62.5 MHz
   * - ``sys_rst_n``
     - in
     - 1
     - async
     - packet port reset, active low
   * - ``pkt_in_data``
     - in
     - 32
     - sys_clk
     - configuration packet word
   * - ``pkt_in_last``
     - in
     - 1
     - sys_clk
     - last word of the packet
   * - ``pkt_in_valid``
     - in
     - 1
     - sys_clk
     - word valid
   * - ``pkt_in_ready``
     - out
     - 1
     - sys_clk
     - word accepted when valid and ready are both high
   * - ``pkt_out_data``
     - out
     - 32
     - sys_clk
     - result packet word
   * - ``pkt_out_last``
     - out
     - 1
     - sys_clk
     - last word of the packet
   * - ``pkt_out_valid``
     - out
     - 1
     - sys_clk
     - word valid
   * - ``pkt_out_ready``
     - in
     - 1
     - sys_clk
     - word taken when valid and ready are both high
   * - ``scan_clk``
     - in
     - 1
     - own
     - scan shift clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; 0 in functional use
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable; 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - chain outputs, low while ``scan_mode`` is low

Samples 0 and 1 of a bus form pulse 0, samples 2 and 3 form pulse 1. The core clock (core_clk) is
fr_fast_clk in the fast mode and fr_slow_clk in the slow mode. Converter data is sampled on every
rising edge of core_clk. Both packet channels follow the usual valid/ready rule: a word moves on a
rising edge of sys_clk at which valid and ready are both high, a source never withdraws a valid word,
and ``pkt_out_valid`` never waits for ``pkt_out_ready``.

Normal operation
----------------

Each pulse carries two samples per channel. The gate unit turns them into one 16-bit point per
channel, so each core cycle gives two points per channel. The slot mapper gives each pulse a slot
of the equivalent-time window of L slots, and the point is added into that slot. The same slot
serves both channels, because both detectors see the same pulses. After N frames the run ends, its
window is fitted, and a result record leaves on the packet port. Runs follow each other with no gap
until acquisition is stopped.

Point arithmetic
~~~~~~~~~~~~~~~~

For a pulse with samples ``s0`` (the lower sample) and ``s1``, and the channel's weights ``w0`` and
``w1`` and shift ``sh``, all signed two's complement except ``sh``::

    v     = (w0*s0 + w1*s1) >>> sh        (25-bit signed sum, arithmetic shift, rounds toward minus infinity)
    point = min(max(v, -32768), 32767)

The products are formed at 24 bits and the sum at 25 bits, so no intermediate wraps.

Slot mapping
~~~~~~~~~~~~

The phase is an unsigned number with 11 integer and 22 fraction bits, taken modulo 2048. The step is
an unsigned Q2.22 number from 0.75 to 1.25 slots per pulse (0x300000 to 0x500000). Pulse k of the
acquisition has phase ``p[k]``, with ``p[0] = 0`` for the first pulse after START and
``p[k+1] = (p[k] + step(k)) mod 2048``, where ``step(k)`` is the step of the run that pulse k belongs
to. Pulse 0 of a core cycle is an even k, pulse 1 an odd k.

With ``L = 2^W`` (W from 6 to 11), the slot of pulse k is ``floor(p[k]) mod L``. A pulse starts a new
frame when ``floor(p[k]) >> W`` differs from that of pulse k-1. The first pulse after START starts
frame 0 of run 0. Frame counting continues across runs: the pulse that starts frame N of a run
starts frame 0 of the next run. A run boundary can therefore fall between pulse 0 and pulse 1 of a
cycle. A run is the unit of averaging: slot values start from zero at each run.

Because the step is at least 0.75 and below 2, a slot can receive two pulses in one cycle, and the
next cycle can hit the last slot of the cycle before. These are ordinary cases. Two points of one
cycle on one slot are added together and counted as two points.

Slot values
~~~~~~~~~~~

A slot value is a signed 32-bit saturating sum (limits -2^31 and 2^31-1) of every point placed in that
slot during the run. A slot that no pulse of the run reached reads as zero. Each channel keeps its
own window.

Configuration at run boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration writes go first to a pending copy in the core. The pending copy becomes active at the
first pulse of the next run, and every pulse uses the configuration of its own run. A write whose
packet ends at least 64 core cycles before a run's first pulse is sure to apply to that run; a later
one applies to that run or to the next. The window length and frame count of a run are fixed when
the run starts. A change of WINDOW while running takes effect at the next run; the phase is not
reset, so the first frame of that run can be partial. Commands take effect after every configuration
write that was accepted before them.

Result records
~~~~~~~~~~~~~~

Each completed run gives one record of six words on ``pkt_out``. Positions are unsigned Q11.16 slot
numbers, the range is signed Q12.16.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - 31:28
     - 0x8, result record
   * - 0
     - 27
     - reference result lost
   * - 0
     - 26
     - target result lost
   * - 0
     - 25
     - reference fit used a filled slot
   * - 0
     - 24
     - target fit used a filled slot
   * - 0
     - 23:16
     - records dropped since the last record sent, saturating at 255
   * - 0
     - 15:0
     - run index, 0 for the first run after START, wrapping
   * - 1
     - 26:0
     - target peak position, Q11.16; upper bits zero
   * - 2
     - 26:0
     - reference peak position, Q11.16
   * - 3
     - 31:0
     - range, target position minus reference position, signed Q12.16 sign-extended
   * - 4
     - 23:0
     - step used for the run, Q2.22
   * - 4
     - 31:24
     - frames of the run minus one
   * - 5
     - 31
     - loop recovery: this result was the fourth lost reference result in a row with the loop
       enabled, and the loop reloads a step at the next run start (see Tracking loop)
   * - 5
     - 29
     - reference clipped: at least one reference point of the run was saturated
   * - 5
     - 28
     - target clipped: at least one target point of the run was saturated
   * - 5
     - 19:0
     - points taken in the run per channel (pulses of the run)

Bits that the table does not list are sent as zero.

A point is saturated when its v (see Point arithmetic) lies outside -32,768 to 32,767, so that the
point was set to the limit. A point of exactly 32,767 or -32,768 is not saturated. The clipped flags
of word 5 tell the host that a fit may rest on points that the gate unit saturated. They do not
report converter samples at full scale: at the reset weights and shift, v stays within -4,096 to
4,094 and no sample can set a flag. Each flag belongs to the run of the pulse whose point
saturated. Both flags start clear at the first pulse of every run, so a run boundary between pulse
0 and pulse 1 of a cycle gives pulse 0's saturation to the old run and pulse 1's to the new one. The
first run after START and the first run after a mode switch start clear like any other, and a run
that a switch abandons gives no record, so its flags are lost with it. A pulse that STOP leaves
untaken belongs to no run. A record that is dropped, or whose fit is abandoned, takes its flags
with it.

A record is written into the result FIFO only when the FIFO has room for all six words. Otherwise
the record is dropped whole and counted in the next record's word 0. A record is also dropped and
counted when its fit is abandoned because the next run closed first (see the minimum run length
below). The slot pipeline, the fit and the loop never wait for the packet port.

Peak fit
~~~~~~~~

Let h be the fit half-width (``FIT_HALF_WIDTH``, 1 to 4; 1 in this design). Each channel keeps a
mirror of 4h+1 slots around a centre c: for each offset j from -2h to 2h, the slot ``(c+j) mod L``,
the latest value written to it in the run (``sum[j]``) and the number of points placed in it
(``count[j]``). The mirror is fed from the write stream of the slot pipeline, so it sees every
point of the run.

During the last frame of a run a tracker keeps, for each channel, the slot with the largest access
value. The access value is the point itself, or for two points of one cycle merged on one slot,
their sum shifted right by one (arithmetic). Ties keep the slot seen first. When the run's last
write has reached the mirror, the mirror becomes the snapshot, and the next run's mirror starts
empty with its centre at the tracker's slot. The first run after START, after a mode switch or after
a reset has no earlier tracker and uses centre 0, and its result is flagged lost.

The fit of a snapshot computes, for each j, the average ``a[j] = trunc(16*sum[j] / count[j])``
(division rounding toward zero) for a slot with a non-zero count. A slot with a count of zero takes
``trunc((a[j-1] + a[j+1]) / 2)`` from those neighbours that have a non-zero count (one neighbour: its
value; none: 0). The maximum m is the offset with the largest average among slots with a non-zero
count; ties take the lowest j. The result is lost when:

- no slot of the snapshot has a non-zero count,
- ``|m| > h``,
- the run's own tracker slot lies outside the snapshot (more than 2h slots from c, counted modulo L),
- or the run had no earlier tracker (see above).

With ``y[x] = a[m+x]`` for x from -h to h::

    S1 = sum over x of x * y[x]
    S2 = sum over x of (3*x*x - h*(h+1)) * y[x]
    d  = trunc(-K1 * S1 * 65536 / (K2 * S2))   when S2 < 0, else 0
    d  = min(max(d, -65536), 65536)

with (K1, K2) = (1, 2), (21, 10), (9, 2) and (77, 10) for h = 1, 2, 3 and 4. These are the vertex of
the least-squares parabola through the 2h+1 averages. The position is
``((c + m) mod L) * 65536 + d`` taken modulo ``L * 65536``. The filled flag is set when any of the
2h+1 averages was filled. For ``|m| > h`` a slot outside the snapshot counts as filled, and with no
slot hit the flag is clear. A lost result still reports the position computed as above, with d = 0
when ``|m| > h`` (the averages around m then lie partly outside the snapshot), and 0 if no slot was
hit.

Tracking loop
~~~~~~~~~~~~~

When enabled, the loop corrects the step from the reference position. For a result that is not lost
on the reference channel::

    d      = Pref - SETPOINT                        (signed, Q.16)
    e      = d taken the short way round the window, in [-L/2, L/2) slots
    I      = I + ((256 * e) >>> KI)                 (signed 32-bit, saturating, 1/256 step units)
    u      = (e >>> KP) + (I >>> 8)
    step   = min(max(base - u, 0x300000), 0x500000)

where base is the configured step of the mode in effect and L is the window length in effect when
the result arrives (the run after the one measured, so a result that meets a change of WINDOW is
taken round the new window). Taken round the window, e is the low 16 + log2(L) bits of d read as a
signed number, so a peak at slot 2,047.9 is 0.1 slot below a SETPOINT of 0 in a window of 2,048.
SETPOINT must be below L. I keeps eight bits below the step's LSB, so that an error of a fraction
of a slot still moves it. A lost reference result, or a disabled loop, leaves I and the step
unchanged. The corrected step takes effect at the start of the second run after the run measured.

The configured step of the mode in effect is loaded, I is cleared and any correction still in
progress is discarded, at the first run after START, after a mode switch, and at the first run
boundary after a write to the configured step of the mode in effect. The configured step then wins
over the loop. A result updates the loop only if the run after it was not such a reload run, so the
correction from run k applies at run k+2 or not at all.

The loop also recovers by itself when it has lost the reference peak. It counts the results whose
reference is lost while the loop is enabled. A result with the reference found, a disabled loop and
every reload clear the count. The fourth lost result in a row sets word 5 bit 31 of its record,
clears the count, and makes the next run start a reload. That reload goes back to the last step
that kept the peak: the step of the run of the latest result whose reference was found since the
last reload (its word 4), with I set to 256 * (base - that step), so that the loop goes on from
it. Since the last reload means that the result's run was loaded at or after that reload, so a
late result of a run from before it does not count, and a found result counts whether the loop
is enabled or not. Where no reference was found since the last reload, the configured step of the mode in effect
is loaded and I is cleared. Either way results of the runs loaded before it no longer update the
loop, as for the other reloads. So a loss of signal leaves the tracked step in place, a loop that
ran away returns to its last good step and, four lost results later, to the configured step, and
with no reference peak at all the configured step is loaded after every fourth result.

A run start in the same cycle as the fourth lost result does not count, and the reload is taken at
the run start after it. A record dropped for a full FIFO counts like any other and loses its flag
with it, so the host then sees the recovery only in word 4 of a later record. A fit abandoned
because the next run closed first gives no result and leaves the count as it is. Disabling the
loop does not cancel a reload already asked for. LOOP and SETPOINT act on the results that arrive
after the write reaches the core, not at a run boundary, and a disabled loop clears the count from
then on.

The mapper takes the step for a run two core cycles before the run starts, and word 4 reports the
step so taken. So a corrected step, or a reload, that comes within two cycles of a run start reaches
the mapper one run later. A result reaches the loop a fixed number of core cycles after the cycle of
its run's last pulse, given for each h under Minimum run length, so this is seen only with runs of
about that length. Where a result arrives fewer than five cycles before a run start, the run that
its correction or its recovery reaches is left open: it may be that start, the next one, or none.

The gains must suit the run length. A run of N frames of L slots at step s has P = N * L / s
pulses. A step change of u moves the peak by P * u * 2^-22 slots over the run, so one slot of error
moves the peak by g = P * 2^-(6+KP) slots a run. Keep g at or below 0.25 and P * 2^-(6+KI) at or
below 1/64. A peak that moves more than about 2h slots a run leaves the next run's snapshot, so
that result is lost, and lost results hold the loop until the recovery reloads a step. The reset gains (KP 11, KI 15) keep the rule for runs
of up to 32,768 pulses, which is the reset run of 16 frames of 2,048 slots at a step of 1 or more.
Below a step of 1 that run is longer (43,690 pulses at 0.75), and the rule then needs KP 12 and
fewer frames, because KI cannot exceed 15. The reset gains are still stable there, though outside
the rule. Shorter runs can use higher gains, such as KP 8 and KI 12 up to 4,096 pulses.

Nothing is promised beyond this arithmetic about how closely a locked loop holds the reference on
SETPOINT. Near a step of 1 the pulses that a slot takes in a run sample the peak at almost the same
fraction of the slot, so the reported position carries the slot quantization, and a locked
reference can stand a fraction of a slot or more from SETPOINT.

Minimum run length
~~~~~~~~~~~~~~~~~~

The fit of a run must finish before the next run closes, because the mirror bank that holds its
snapshot is taken by the run after next. The fit time depends only on h. A run keeps the fit of the
run before it when its last pulse comes at least the gap in the table below after that run's last
pulse, and abandons that fit when it comes sooner. The abandoned fit is counted as one dropped
record, and the run that just closed is fitted. So a run shorter than the fit time costs the record
of the run before it, not its own. A result that is kept reaches the loop the number of cycles in
the last column after its run's last pulse.

.. list-table::
   :header-rows: 1

   * - h
     - shortest gap that keeps the earlier fit (core cycles)
     - last pulse to result at the loop (core cycles)
   * - 1
     - 277
     - 289
   * - 2
     - 428
     - 440
   * - 3
     - 579
     - 591
   * - 4
     - 730
     - 742

A run of at least 1,024 core cycles (N*L >= 2560 slots at a step of 1.25) always leaves enough
time.

Packets
-------

Input packets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - packet
     - words
     - word 0
     - word 1
   * - write
     - 2
     - 31:28 = 0x1, 7:0 = register address
     - data
   * - read
     - 1
     - 31:28 = 0x2, 7:0 = register address
     -

Bits of word 0 not listed must be zero. Any other packet (unknown opcode, wrong length, a word with
nonzero reserved bits) is discarded up to and including its last word and counted in STATUS. A bad
packet is counted when the parser finds it bad, which can be before its last word, so one that
sys_rst_n cuts after that point is still counted. A read is answered by a read response. Writes are
not answered.

``pkt_in_ready`` falls at the sys_clk edge where either reset takes effect on the sys side (see
Resets) and stays low while it is asserted or within its synchronizers, and while an earlier write
or command has not yet been taken by the core. It is also low from a read until the
second word of its response is on ``pkt_out_data``, so a read behind a stalled dump holds every
later packet. ``pkt_in_ready`` is high for at most one sys_clk cycle in two, so the port takes at
most one word every two cycles. A host may therefore see several idle cycles between writes.

Output packets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - packet
     - words
     - word 0
     - then
   * - result record
     - 6
     - 31:28 = 0x8, see above
     - words 1 to 5 above
   * - read response
     - 2
     - 31:28 = 0x9, 7:0 = register address
     - register value
   * - window dump
     - L + 1
     - 31:28 = 0xA, 27 = channel (0 target, 1 reference), 15:0 = L
     - slot values 0 to L-1
   * - abort
     - 1
     - 0xE0000000
     -

Packets never interleave. A read takes its value, and its response is formed, once every write and
command accepted before it has been taken by the core (for a SELECT, once the core has drained). The
response then goes out at the next packet boundary ahead of any waiting record or dump, and a record
or dump that comes due before then goes out first. The abort word closes a packet that a core reset
cut off (see Resets); a host discards the packet that it ends.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x4C4F5302
     - 31:8 0x4C4F53, 7:0 revision
   * - 0x01
     - STATUS
     - RO
     - 0
     - 0 running, 1 mode in effect (0 fast, 1 slow), 2 switch in progress, 3 dump in progress,
       4 core ready, 15:8 bad packets since the last read of STATUS (saturating at 255, cleared by
       this read), 24 refused (sticky, cleared by this read)
   * - 0x02
     - COMMAND
     - WO
     - reads 0
     - 1 START, 2 STOP, 3 DUMP target, 4 DUMP reference, 5 SELECT fast, 6 SELECT slow
   * - 0x03
     - WINDOW
     - RW
     - 11
     - 3:0 W, L = 2^W; 6 to 11, other values refused
   * - 0x04
     - FRAMES
     - RW
     - 15
     - 7:0 N-1
   * - 0x05
     - STEP_FAST
     - RW
     - 0x400000
     - 23:0 configured step of the fast mode, 0x300000 to 0x500000, other values refused
   * - 0x06
     - STEP_SLOW
     - RW
     - 0x400000
     - same, slow mode
   * - 0x07
     - WEIGHT_TGT
     - RW
     - 0x01000100
     - 11:0 w0, 27:16 w1, signed
   * - 0x08
     - WEIGHT_REF
     - RW
     - 0x01000100
     - same, reference channel
   * - 0x09
     - SHIFT
     - RW
     - 0x00000808
     - 3:0 target shift, 11:8 reference shift
   * - 0x0A
     - LOOP
     - RW
     - 0x000F0B00
     - 0 enable, 11:8 KP, 19:16 KI
   * - 0x0B
     - SETPOINT
     - RW
     - 0
     - 26:0 reference set point, Q11.16

Unlisted bits read as zero and are ignored on write. COMMAND takes the whole word, so any value
other than 1 to 6 is refused. A write to an unlisted address or to ID or STATUS is refused. A read
of an unlisted address answers 0. A refused write or command changes nothing and sets STATUS bit 24.

The revision in ID is 0x02 for this metal revision (release 2.2). Releases 1.0 to 2.1 read
0x4C4F5301, so software can tell them apart by the low byte.

A read of STATUS returns the bad packet count and the refused flag as they stand and clears both,
so each read reports what happened since the one before. For example, three bad packets and a
refused write give 0x01000310 on the next read (with the core ready and stopped), and 0x00000010
on the read after it.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - when accepted
     - effect
   * - START
     - stopped, no dump
     - starts run 0 at phase 0 with the pending configuration, the configured step of the mode in
       effect, and every slot empty
   * - STOP
     - running
     - the run in progress completes with its record, then acquisition stops
   * - DUMP target, DUMP reference
     - stopped, no dump
     - sends the window of the last run as a dump packet; slots that the run did not reach read 0
   * - SELECT fast, SELECT slow
     - always
     - switches the core clock; nothing happens if that mode is already in effect
   * - any other value, or a command outside its state
     -
     - refused

A STOP that arrives while acquisition is stopping or stopped is refused. A dump waits for room in the
result FIFO word by word, so a host that does not read stalls the dump, never acquisition. The
window after STOP holds the last complete run, or the run that a SELECT abandoned while it was
completing (see Mode switch). Before the first run after a core reset, DUMP sends 2,048 slots of
zero, whatever WINDOW holds.

Mode switch
~~~~~~~~~~~

SELECT of the other mode abandons the run in progress (no record, its points are lost), lets the slot
pipeline drain, and waits for a dump in progress to finish. The clock mux then turns the old frame
clock off after its falling edge and turns the new one on after two of its own rising edges and its
next falling edge, so no core_clk high or low phase is shorter than half the faster clock's period
(5.556 ns with a 90 MHz fr_fast, 6.667 ns with 75 MHz). With the routed layout's delays the
high phase of the fast clock is 38 to 56 ps shorter than that, before any switch as after it
(5.500 ns at 90 MHz and 6.611 ns at 75 MHz at ss), because a rising fr_fast_clk edge reaches
core_clk later than a falling one. This misses the specification's limit and is listed as open.
STATUS bit 2 is high from the command until the core runs on the new clock. If
acquisition was running, a new run 0 starts on the new clock with the new mode's configured step,
as after START, and STATUS bit 0 is clear from the drain until that run 0 starts. The first result
after a switch is flagged lost, because no earlier tracker exists.

A SELECT of the other mode after STOP, while the last run is still completing, abandons that run
with no record and leaves acquisition stopped. A DUMP then sends that run's window, with 0 in the
slots that it did not reach.

Resets
------

Both resets are asynchronous at their pins. ``core_rst_n`` acts in the core at once. On the sys
side each reset takes effect at the second or third rising sys_clk edge after its pin falls (the
third where the fall comes close to an edge), never between edges, and both are released through
synchronizers. sys_clk must therefore run while either pin is low, at power-up too; until that
edge the packet port's outputs are unknown after power-up. A flop that loads a new value at that
edge and is cleared by the reset just after it can pulse for a moment (``pkt_in_ready``,
``pkt_out_valid``); a host that samples at its sys_clk edges reads it as cleared.

.. list-table::
   :header-rows: 1

   * - event
     - core_rst_n alone
     - sys_rst_n alone
   * - core logic, slot pipeline, fit, loop
     - reset; acquisition stops, no record for the run in progress
     - unchanged; acquisition goes on
   * - configuration registers and pending and active copies
     - reset to the values in the table above
     - unchanged
   * - mode register and clock selection
     - reset to fast; core_clk is stopped while the reset is asserted and restarts on fr_fast_clk
     - unchanged
   * - result FIFO and the configuration crossing
     - emptied; a record or dump packet being sent is closed with the abort word
     - unchanged; records keep accumulating, and are dropped whole when the FIFO is full
   * - packet parser and formatter
     - parser unchanged, but ``pkt_in_ready`` stays low until the core is ready again. A write or
       read whose last word was taken at or after the first sys_clk edge after the pin fell waits
       in the parser and completes once the core is ready. One taken at the edge before may do the
       same, or reach the registers before the reset clears them, as every earlier write does. A
       read that still waits for an earlier write or command to reach the core is answered once
       the core is ready
     - reset; a packet whose last word was taken at or before the edge where the reset takes
       effect completes, and a partly received packet is discarded; no FIFO word is read while the
       reset is asserted; after the reset the formatter skips FIFO words up to the next packet
       start, so the host never sees a partial packet start. The packet being
       sent, or whose first word is shown or taken from the FIFO at the edge where the reset takes
       effect, is lost from the host's view, and a record lost so is not counted as dropped and
       takes with it the dropped count that it carried. A read taken in the three sys_clk cycles
       before that edge can be performed with its response lost, so a STATUS read can clear its
       fields unseen
   * - STATUS bad packet count and refused flag
     - cleared, so the first read after the reset returns 0 in both fields, unless an access that
       waited in the parser across the reset sets them again (a STOP then refused, for example)
     - unchanged, so the first read after the reset returns what was counted before it

The minimum pulse on either reset pin is 200 ns, which covers three cycles of the slowest functional
clock that each synchronizer runs on (fr_slow_clk, 20 ns) with margin for both synchronizers of the
other domain. After core_rst_n rises, the core is ready (STATUS bit 4) and ``pkt_in_ready`` can rise
within five fr_fast_clk cycles and three sys_clk cycles. The fast leg's enable synchronizer, the
core reset synchronizer and the ready register take up to five fr_fast_clk cycles, and the crossing
of the ready level into sys_clk and the ``pkt_in_ready`` register take up to three sys_clk cycles.
That is 103.6 ns with a 90 MHz fr_fast_clk and 114.7 ns with 75 MHz. Writes before then are held
off by ``pkt_in_ready``. During scan_mode the synchronizers are bypassed and both resets
act directly. ``core_rst_n`` must be low while ``scan_mode`` falls and for
at least 200 ns after, because shifting leaves the mode register and the clock mux's leg enables
in any state.

Timing at the ports
-------------------

Converter data is captured by the first register after the pin, with no logic in between. Its
input delay is 6.0 ns (fast) or 9.0 ns (slow) at most and 1.0 ns at least, from the selected frame
clock. The packet port has 6.4 ns input and output delay on sys_clk. Scan ports have 12.0 ns on
scan_clk in shift mode.

Each chain's last flop reaches its ``scan_out`` pin through a gate enabled by ``scan_mode``, so
``scan_out`` is low whenever ``scan_mode`` is low. Shifting in scan mode is unchanged apart from the
gate's delay.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two pulses of one cycle on one slot
     - one access with both points added, counted as two
   * - a slot hit again in the next cycle
     - the second access adds to the first access's sum, forwarded inside the slot pipeline
   * - a run boundary between the two pulses of a cycle
     - pulse 0 goes to the old run with the old configuration, pulse 1 starts the new run with the
       new configuration and sees every slot empty
   * - a configuration write during a run
     - applies from the next run, or the one after for a write less than 64 core cycles before the
       boundary
   * - START or SELECT right after configuration writes
     - applies after all of them
   * - a configured step written while the loop is correcting
     - the written step wins from the next run boundary
   * - a loop recovery and a reload by START, a switch or a step write at one run start
     - one reload, of the configured step; word 5 bit 31 was already set in the record that asked
       for the recovery
   * - the fourth lost result in the same cycle as a run start that is itself a reload
     - the reload comes first, so that result counts as the first lost one after it and its word 5
       bit 31 is clear
   * - a saturated point in the cycle of a run boundary
     - the clipped flag goes to the run of that pulse: pulse 0 to the old run when the boundary falls
       between the pulses, both pulses to the new run when pulse 0 starts it
   * - a saturated point in a run that a SELECT of the other mode or a core reset abandons
     - no record for that run, and the next run starts with both clipped flags clear
   * - a SELECT during a dump
     - the switch waits until the dump packet has been written into the FIFO
   * - a reset during a dump
     - core reset: the dump packet is closed with the abort word; sys reset: the packet is lost
       from the host's view and its remaining words are skipped
   * - a record when the FIFO is full
     - the record is dropped whole and counted
   * - a read while a record is being sent
     - the read response follows that packet
   * - a bad packet in the cycle of a STATUS read that clears the count
     - the bad packet is counted after the clear, so the read returns the count without it and the
       next read shows 1. At the ports the two never fall in one cycle: the packet port takes one
       word per cycle and parses one packet at a time, so a bad packet that ends just before or
       just after the read word is counted before or after the clear, in that order
   * - a record ready while a dump packet is being written into the FIFO
     - the record waits until the dump packet ends; a second record in that time is dropped and
       counted
