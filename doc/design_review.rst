Design review
=============

The plan of the engine was reviewed against the requirements before any design work, by working
concrete cases through it and recomputing its budgets. Each row gives the failing case, its
severity, the fix or the reason for none, and what covers it. Runs written as ``+test=NAME`` are
runs of the top-level testbench. The models are the Murphi models in ``model/``. A row marked
*first full layout pass* is covered by a run that needs the first routed database.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With one read-modify-write pipeline per bank, step 1.2 gives the pairs (0,1) (2,3) (4,6)
       (7,8) (9,10), so the even bank gets six accesses in five cycles. At step 1 + 1/3333 a queue
       grows by one every 3,333 cycles. Points are lost and the five-cycle bound fails.
     - high
     - One pipeline per macro, selected by slot bits [1:0]. The two distinct slots of a cycle
       differ by 1 or 2 and never share a macro, so there is no queue. Address to write is a
       fixed four cycles.
     - * ``model/slot_pipeline.m`` over every step fraction and start phase
       * ``+test=slip_low`` and ``+test=slip_high`` with slot sums against the reference model
       * ``+test=workload``
   * - 2
     - The core_clk budget gave 0.5 ns to the pin and mux. At ss the Liberty gives about 1.0 ns for
       the pin buffer, two NAND stages and the test mux, and the plan's own figures then add up to
       4.1 ns against 3.8 ns.
     - high
     - Budget rebuilt from the Liberty: 1.0 ns pin and muxes, 1.9 ns for 4.5 mm of clkbuf_16 trunk
       and branch on wide met4, 0.5 ns leaves, 3.4 ns in all. The NE macros turn their clock pins
       toward the centre.
     - * clock-target script on the routed database, fast and slow, every corner
       * clock tree run record (first full layout pass)
   * - 3
     - The configuration copy taken by handshake at run start is usable 5 to 7 core cycles late.
       The new run's first points then use the old weights, or acquisition waits and throughput
       falls below two points per cycle.
     - medium
     - A pending copy is loaded during the run and moves to the active copy in the cycle of the new
       run's first pulse.
     - * ``+test=config`` (configuration written during a run)
       * ``+test=slip_low`` (run boundary between the two pulses of a cycle)
   * - 4
     - The tracker and the fit snapshot close at run end while about six cycles of the final
       frame's accesses are still in the pipeline, so a peak in the last slots of the window is
       fitted from zeros.
     - medium
     - A run bit travels to W. Tracker and snapshot close when the run's last write leaves W, and
       the write stream reaches the mirror through a short delay so the new centre is set first.
     - * ``+test=fit`` (peak in the last slots of the window)
       * ``+test=slip_high`` (one-frame runs)
   * - 5
     - Slot sums are not averages. At step 0.8 every fourth slot gets two points per frame, and the
       vertex moves by up to 0.74 slot.
     - medium
     - The mirror keeps a point count per slot, and the fit works on sum over count.
     - * ``+test=fit`` (doubled slots)
       * ``+test=slip_low`` at step 0.8, results against the reference model
   * - 6
     - At step 1.024 over 2,048 slots about 48 slots are missed in every frame. In 16% of peak
       positions one of them falls in the 7-slot fit window and moves the vertex by 0.24 slot.
     - medium
     - A count of zero marks a slot that was never hit. The fit fills it from the mean of its hit
       neighbours and flags the result.
     - * ``+test=fit`` (skipped slots)
       * ``+test=slip_high`` at step 1.024
   * - 7
     - The plan said that a run boundary inside one cycle puts the two points on opposite banks. At
       step 1.0003 with a 64-slot window the pair is (62, 0), both even.
     - medium
     - Statement corrected. With one pipeline per macro and a power-of-two window of at least 64,
       the pair falls on different macros (lanes 2 and 0), and each access carries its run bit.
     - * ``model/slot_pipeline.m``
       * ``+test=slip_low`` (window 64, boundary between the two pulses)
   * - 8
     - The sign-off power setting is added to the macro's Liberty power, which is already 4.16 mW at
       75 MHz, so 8 mW in the setting meant 12.16 mW per macro.
     - medium
     - The setting is 3.84 mW, for 8 mW in all. The SRAM clock pins are never gated, so the Liberty
       part is always there.
     - sign-off power and static IR drop (first full layout pass)
   * - 9
     - The size ceiling of 76,000 cells lets a synthesis of up to 114,000 cells pass, three times
       the planned size.
     - medium
     - No change. The ceiling is twice the estimate, because synthesis settings alone move the
       count by half. The planned 38,000 placed cells is held by the flow's own cell count and the
       fit half-width, and the README's targets table shows it.
     - placed-cell count in the flow through placement
   * - 10
     - Nothing binds insertion delay and skew. The sign-off clock check only keeps port registers
       near the mean, so 4.4 ns insertion with 0.9 ns skew could pass.
     - medium
     - No limit added, because the command's skew counts registers only and mixes clocks. The
       clock-target script measures latest arrival and spread over every flop and SRAM clock pin
       per clock, mode and corner, and a miss stays on the pending list.
     - clock-target script in the full sign-off build (first full layout pass)
   * - 11
     - The throughput goal is compared exactly, and points still queued at the end of the interval
       would read 1.9999.
     - medium
     - With no queues, points taken in are points processed. The figure counts points entering the
       slot pipeline per channel per core cycle, and the testbench checks that each one lands in
       its slot.
     - * ``+test=workload``
       * ``+test=workload_slow``
   * - 12
     - With the sys test mux and reset synchronizer at the SW corner beside the core's, the sys_clk
       path runs across the block and back (about 3.1 ns), over the 3.0 ns limit.
     - medium
     - Both sit by the north pins. scan_clk reaches that mux from the SW corner, which matters only
       in shift mode.
     - clock-target script, sys_clk in fast and slow (first full layout pass)
   * - 13
     - Forwarding covers only the W stage. With a window of 4 or 8 slots a slot comes back two or
       three cycles later and loses a point.
     - medium
     - No change to forwarding. The window is at least 64 slots, so a slot recurs in the next cycle
       or at least 25 cycles later, and the configuration refuses shorter windows.
     - * ``model/slot_pipeline.m`` at the minimum window
       * ``+test=config`` (WINDOW below 64 refused)
       * ``+test=slip_low`` (window 64)

Second review of the plan
-------------------------

The corrected plan was reviewed again in the same way. Six more cases were found, and each is
fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - #
     - failing case
     - severity
     - outcome in the design
     - covered by
   * - 1
     - At h = 3 the peak moves nine slots between runs and leaves the 13-slot mirror, while a side
       lobe inside it gives a clean parabola within h of the centre. A valid-looking range is
       reported from the wrong peak and the loop steers on it. The first run after START has the
       same fault with its arbitrary centre.
     - high
     - Fixed. The result is lost when the run's tracker slot lies outside the snapshot or when no
       earlier run set the centre. The loop holds on a lost reference result.
     - * ``+test=fit`` (peak moved across slots, lost and re-acquired)
       * ``+test=loop``
   * - 2
     - At step 0.8 a tracker comparing running sums picks a doubled slot beside the peak with just
       over half the peak's height, and the centre wanders by a slot or two.
     - medium
     - Fixed. The tracker compares access values (the point, or half of two merged points), not
       sums.
     - * ``+test=fit`` (doubled slots)
       * ``+test=slip_low`` at step 0.8
   * - 3
     - A configured step written during run n is loaded at the next boundary, and then the loop's
       correction, computed from a run with the old step, replaces it one run later. Which step a
       run uses at that boundary was not defined.
     - medium
     - Fixed. The configured step is loaded on a write, START and a switch, with priority over the
       loop. The integrator is cleared and a correction in progress is discarded.
     - * ``+test=loop`` (configured step written mid-run, step reload after a switch)
       * ``+test=switch``
   * - 4
     - With one mirror, a one-frame run's last writes are still in the pipeline when the snapshot
       is taken, and when the boundary falls between the two pulses of a cycle the new run's first
       write reaches the mirror in the same cycle.
     - medium
     - Fixed. Two mirror banks per channel are steered by the run bit, and the closed run's bank
       becomes the snapshot after its last write. The stream into the mirrors is delayed so the new
       centre is set first.
     - * ``+test=fit`` (peak in the last slots)
       * ``+test=slip_high`` (one-frame runs at L = 2048)
       * ``+test=slip_low`` (boundary between the two pulses)
   * - 5
     - A host writes STEP_FAST and then START. The write crosses by the configuration handshake and
       the command by a separate request and acknowledge, which is shorter, so START arrives first
       and run 0 uses the old step.
     - high
     - Fixed. One ordered handshake carries writes and commands.
     - * ``+test=config`` (START after writes)
       * ``+test=reset_both`` (resets in each cycle of a crossing transfer)
   * - 6
     - The host stops reading, two records fill the 16-word FIFO, and the next record finds four
       free words. A partial write sends a cut packet, and waiting stalls the fit, the loop and in
       the end the slot pipeline.
     - medium
     - Fixed. A record is written only when all six words fit. Otherwise it is dropped whole and
       counted. The fit and the loop never stall.
     - ``+test=packets`` (result FIFO full, dropped records)

Found during design
-------------------

These faults were found by the models, the testbench and the first layouts, after the reviews.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - STOP and then START as soon as the port allows: START reaches the core while the last run's
       accesses are still in the slot pipeline, because the sys side sees acquisition stop before
       the pipeline is empty.
     - medium
     - Fixed. The core takes START only once the pipeline is idle.
     - * ``model/mode_switch.m``
       * ``+test=config``
   * - 2
     - A run shorter than the fit time follows a normal run. The fit of the normal run is still
       busy when the short run closes, and both records were dropped, although the interface
       promised a result for every run followed by a long enough one.
     - medium
     - Fixed, and the rule written down: the earlier fit is abandoned, because its mirror bank is
       taken by the run after next, and the run that just closed is fitted.
     - ``+test=fit``
   * - 3
     - A snapshot in which no slot was hit set the filled flag, which the interface does not allow.
     - low
     - Fixed.
     - ``+test=fit``
   * - 4
     - The tracker read the write stream straight from the bank pipelines, about 50 cell stages
       from the W-stage registers, and failed setup at placement.
     - medium
     - Fixed. The stream is registered at the fit path and packed into two accesses.
     - flow report at placement (run 1 and later)
   * - 5
     - A design-wide 0.75 ns transition limit, set for the SRAM pins, added 11,500 buffers to the
       sparse die, and the reference block's 80 um channel carried two rows of read pins.
     - medium
     - Fixed. The SRAM pins are listed as macro-pin exceptions under the cells' own 1.5 ns, the
       macros face their logic, and the block's channels are 200 and 250 um wide.
     - runs 1 and 2
   * - 6
     - A core reset asserted during a core_clk high phase stops both mux legs at once and can cut
       that phase short.
     - low
     - No change. The core is in reset then, and a row that the short phase may corrupt in an
       SRAM is never read as data, because the reset clears every tag and a clear tag reads as
       zero. A DUMP after a core reset returns zeros for the same reason.
     - ``model/mode_switch.m`` (resets exempt from the phase rule), ``+test=reset_core``

Review of later changes
-----------------------

The changes made after the first review (the NAND clock mux with a scan leg, the 16-word FIFO,
the fit half-width of 1, the rule for abandoned fits, the inverter clock trunk and the shift-mode
hold repair) were reviewed the same way against the requirements and the documents. Rows 1 to 6
come from that review, made while the RTL was frozen and signed off. Rows 1 and 4 were later
fixed in the RTL and the flow.

The loop change that fixed row 1 (new reset gains and a recovery after four lost reference
results) was then reviewed again, by a reviewer with no part in it, against the requirements and
the documents, with throwaway simulations of the loop and the mapper. Rows 7 to 13 come from that
review. Cases it worked through and found correct: the gain rule's figures and the loop's
stability at the reset run (poles 0.92, 0.68 and 0.40), settling from 1.5 slots off within 13
runs, the runaway at KP 8 and KI 12 and its need for proper gains, the recovery's timing, a
recovery meeting START, a switch, a step write, a disable, a full FIFO or an abandoned fit, the
first result after START, the count across a switch, and word 4 against the mapper's step over
6,241 run starts.

The clipped flags of release 1.1 (word 5 bits 29 and 28, made as an ECO on the release layout)
were reviewed in the same way, by a reviewer with no part in them, against the requirements, the
documents and the released RTL, before the RTL patch was written. Rows 14 to 19 come from that
review. It counted the cycles behind the plan's timing claim in the RTL and measured them with a
throwaway simulation of the released slot pipeline and fit path with the planned registers beside
them (8 seeds, 114,613 runs, 15,629 fits, no flag wrong). Cases it worked through and found
correct: a saturated point in either pulse, at a boundary between the pulses or at pulse 0, in the
first run after START, in the last run before STOP, in a run abandoned by a switch, a drain or a
core reset, with an abandoned fit, a dropped record and a record waiting behind a dump.

The 90 MHz grade of release 2.0 (Microarchitecture, Timing at 90 MHz) was reviewed the same way,
by a reviewer with no part in the plan, against the requirements, both grades' limits, the
documents, the constraints and flow settings, and the reports of the release database read at
90 MHz and of the first 90 MHz layout, before the layout was signed off. Rows 20 to 27 come from
that review. Cases it worked through and found correct: both grades' budgets and the SDC's
figures, the SRAM power of 9.6 mW and the drop at 158 mW, the 75 MHz grade on the 90 MHz layout
(full-cycle paths gain 2.155 ns and half-cycle paths 1.044 ns), hold at both grades, the
converter hold minimum, the port skew rule, every crossing at one fast period (the handshake
word, the FIFO entries, the Gray pointers, the leg interlock and the synchronizers), the reset
bound in the shift mode, the 200 ns reset minimum, the RTL's cycle counts, the bench's period at
each grade, the pins drawn from the released abstract and the clock tree's margins.

Release 2.1 lays out release 2.0's RTL again. Rows 28 to 33 are faults of release 2.0 found by
reading its layout, records and checks as a chip integrator would. The plan that answers them
(Microarchitecture, Bank logic beside its macro and Spare cells) was then reviewed the same way,
by a reviewer with no part in it, against the requirements, the documents, the flow scripts and
a first layout built with the plan. Rows 34 to 44 come from that review. Cases it worked through
and found correct: the fences' members (no shared gate inside a fence and no gate of a bank's
cones outside it), the fence coordinates and widths, the 55.34 um east channel on the site grid,
hold at ff in the fast mode from the A stage into the fences (+0.189 ns), out of the fences
(+0.134 ns) and into the macros (+0.338 ns), and the spares' count, fixed state, tie fanout and
reach (190 um).

Release 2.2 is a metal-only revision of release 2.1 (Microarchitecture, Metal revision 2).
Rows 45 to 50 are faults of release 2.1 found by reading its README, run records, review rows,
integration notes, spare cells, register file and layout as a chip integrator would. The plan that
answers them was then reviewed by a reviewer with no part in it, against the requirements, the
documents, the gate list and release 2.1's routed netlist and DEF, with the first layout built
from the plan at hand. Rows 51 to 56 come from that review. Cases it worked through and found
correct: every gate against the RTL over 300,000 biased vectors of the spliced netlist cones
(clearing read with and without a bad packet, the count at 0, 0x7F, 0x80, 0xFE and 0xFF, the ID
and every other address), the roles of the named nets (read enable, STATUS and ID decodes, read
data), the moved pins as exactly the counter's next-state logic, the scan gates and scan mode
buffers in every mode, the new loads on the scan mode buffer and on the chain-end flops, the spare
and net counts, and an unchanged set of cells.

Release 3.0 is a new base-layer revision that gates the clocks of registers that do not load
(Microarchitecture, Power). Rows 57 to 61 are faults of release 2.2 found by reading its README,
run records, review rows, integration notes, power report and RTL as a chip integrator would. The
plan that answers them was then reviewed by a reviewer with no part in it, against the
requirements, the documents, the RTL, the clock tree script and release 2.2's power report,
routed netlist and timing, with a small timing case of a gate and its registers. Rows 62 to 66
come from that review. Cases it worked through and found correct: the slot flag, FIFO and mirror
enables against their load conditions cycle for cycle (a set and a clear in one cycle, the window
dump on the read port, a write and a recentre in one cycle), the gates' hold at ff, every enable
known after each reset alone and both, the power tables against the per-instance report, scan
with the test enable on ``scan_en`` (shift through every gate, capture on the functional
enables, chain domains and lockup latches), and the drop under the strap-end feed (about 8 mV).

Release 3.1 is a base-layer revision of release 3.0's RTL that narrows the core clock's window
(Microarchitecture, Clock tree balance). Rows 69 to 72 are faults of release 3.0 found by reading
its README, run records 36 to 42, review rows 57 to 68, the Power section, the sign-off
configurations and both of its pictures. The plan that answers them was then reviewed by a
reviewer with no part in it, against the requirements, the documents, the clock tree and ECO
scripts, release 3.0's database and sign-off timing, and a first layout built with the plan.
Rows 73 to 76 come from that review, and rows 77 and 78 from the first sign-off trials of the new
layout. Cases it worked through and found correct: hold at ff from the A stage into the fences
(+0.121 ns on the flow's extraction) and setup out of them (stage M +0.998 ns), the write pins
against the moved ``clk0`` (setup at least +5.1 ns, hold +0.44 ns), ``addr1`` and ``csb1`` against
``clk1``, the gates with a buffer ahead of ``CLK`` (setup at least +1.77 ns, hold +0.81 ns), the
clock mux legs' enable registers (unchanged), scan shift at ff (chains at least +0.155 ns, lockup
latches +0.224 ns), sys_clk (2.579 ns and 0.082 ns), the bounded rounds of the balance, and the
release 3.0 figures that the plan quotes.

Release 3.2 mends release 3.1's RTL and lays it out again. Rows 79 to 84 are faults of release
3.1's RTL and of its clock switch check, each shown with its input, what came out and its cause.
Row 85 was found by the reset edge test written for row 81 on the first mend. The mended reset
scheme (Specification, Resets) was then reviewed by a reviewer with no part in it, against the
requirements, the documents and the RTL, with throwaway simulations. Rows 86 to 92 come from that
review. Cases it worked through and found correct: the FIFO's three-stage write pointer under a
core reset, also with the first reset stage forced to resolve late (the host got four words of
the record and the abort word, and the next runs were intact), a write taken at any edge up to the
one where ``sys_rst_n`` takes effect, a write or read taken at or after the first edge after
``core_rst_n`` fell, the abort word in every position of a record and a dump, the read response
buffer across a core reset, the release (``pkt_in_ready`` rose at most about 96 ns after
``core_rst_n`` on the sys side, within the Interface's 103.6 ns), a mode switch under a core reset,
leaving scan mode, and the 200 ns minimum pulse.

.. list-table::
   :header-rows: 1
   :widths: 3 34 7 30 26

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Loop enabled at the reset gains (KP 8, KI 12) with the reset run of 32,768 pulses: one slot
       of error moves the peak 2 slots a run, and with the two-run latency the loop is unstable.
       From 1.5 slots off the set point the third run's peak moves 3.2 slots, its result is lost
       (more than 2h from the centre at h = 1), and the lost result holds the runaway step.
     - high
     - Fixed. The reset gains are KP 11 and KI 15, which keep the Interface's gain rule at the
       reset run, and the loop recovers after four lost reference results (rows 7 to 13 review
       that change).
     - ``+test=loop``: at the reset values, with only the enable written, the loop settles within
       0.25 slot from 1.5 slots off; the frozen RTL was seen to fail that check (the step stuck
       and the peak drifting 3 slots a run); a loop driven away by too-high gains recovers with
       no restart
   * - 2
     - SELECT, or STOP and START, while the last run's fit is busy: if the new run 0 took the bank
       of the same run parity, it would overwrite the snapshot being fitted.
     - medium
     - No fault. The mirror banks are given out in turn at each run's first write, not by the run
       bit, and after an abandoned run the next run takes over that run's bank. The specification
       now says so, and the Interface gives the outcome of a record that is ready during a dump.
     - ``+test=switch``, ``+test=config``; the record during a dump has no directed run
   * - 3
     - A configured step written during run 5 is loaded at run 6, but run 5's result, fitted
       afterwards, would then correct run 7 with an error measured at the old step.
     - medium
     - No fault. A result updates the loop only if the run after it was not a reload run; the
       Interface now states it. With the minimum run length the fit always ends before the run
       after next begins.
     - ``+test=loop``
   * - 4
     - Core clock insertion at ss is 3.793 ns in the slow mode, 7 ps under the limit. The shift-mode
       hold repair runs after the ECO's clock balance and added about 30 ps; the latest branch moves
       by about 0.25 ns with routing, so an ECO on this database would likely break the limit.
     - medium
     - Fixed. The far branches had set the tree (one driver on 2.5 mm of wire); they now leave
       the trunk before the bank through strong inverters, each SRAM clock pin has a tap of its
       own, and the ECO's legalization moves only new and resized cells, so the shift-mode repair
       no longer moves the tree. The flow stops before the GDS when the insertion at ss is over
       3.70 ns in either mode.
     - runs 13 to 17 (insertion at ss 3.483 and 3.548 ns); the flow's insertion gate, seen to
       fail on run 12's layout and on run 13; own clock script in ``make signoff``
   * - 5
     - Leaving scan mode: the mode register is a scanned flop, so both leg enables can be high when
       scan_mode falls, and core_clk then carries both frame clocks.
     - low
     - Fixed in the Interface: core_rst_n must be low while scan_mode falls and for 200 ns after.
     - a rule for the tester; no run
   * - 6
     - The specification still described a separate test mux, a clkbuf_16 trunk and older
       insertion figures, a fit that "cannot start", and an h-slot move as ample.
     - low
     - Fixed in the specification.
     -
   * - 7
     - The loop tracks a repetition offset that has drifted far from the configured step, then the
       reference is lost for four results. A recovery to the configured step moves the peak by the
       whole drift each run, and once that is more than about 2h slots a run every later result is
       lost and the loop reloads every fourth until the host writes the step. The review worked
       the case at 240 LSB; the bench showed results still found at 1.9 slots a run and lost at
       3.5.
     - high
     - Fixed. The recovery goes back to the step of the last run whose reference was found since
       the last reload, with the integrator set to match, and to the configured step only where
       none was found.
     - ``+test=loop``, part (c): the true step drifts 7,168 LSB over 28 runs, four results are
       lost, and the reload equals the last found run's word 4; part (d): a second recovery with
       none found goes to the configured step; the old RTL failed both
   * - 8
     - SETPOINT at its reset value 0 and the peak just below it: the fit reports slot 2,047.9, the
       error is +2,047.9 slots, and the loop runs away and never comes back. Set points within
       half a slot of the window's edge fail the same way. This was in the loop before the change.
     - high
     - Fixed. The error is taken the short way round the window, and SETPOINT must be below L.
     - ``+test=loop``, part (a): SETPOINT 0 with the peak 1.5 slots below and then above slot 0;
       the old RTL lost the reference and ran away
   * - 9
     - The integrator adds e >>> KI, which rounds down, so at KI 15 a positive error under half a
       slot adds nothing while any negative one adds -1. The loop can stand up to half a slot
       above the set point, 0.39 slot with the configured step 12 LSB high.
     - medium
     - Fixed. The integrator keeps eight fraction bits.
     - ``+test=loop``: once the reset-run loop has settled the true step falls 12 LSB and the
       loop must settle again within 0.25 slot; the old RTL stood 0.37 to 0.5 slot off
   * - 10
     - The fourth lost result meets a run start that is itself a reload: the reload clears the
       count first, so the result counts as the first lost one and bit 31 stays clear, which the
       Interface did not say.
     - low
     - Fixed in the Interface (Requests that meet).
     - ``+test=loop``, the same-cycle part: runs as long as a result's 289 cycles put the fourth
       lost result in the cycle of a plain run start and of a reload by a step write
   * - 11
     - The record that carries bit 31 is dropped for a full FIFO: no record shows the recovery,
       though the reload happens.
     - low
     - Fixed in the Interface: the dropped record loses its flag, and the host sees the recovery
       in a later record's word 4.
     - ``+test=loop``, a dropped record that counts
   * - 12
     - The reset run has 16 * 2,048 / step pulses, 43,690 at a step of 0.75, where the reset gains
       break the Interface's own rule (g = 0.33, integral term 1/48), though the loop stays stable.
     - low
     - Fixed in the Interface: P = N * L / s, and what the rule needs below a step of 1.
     - none needed
   * - 13
     - LOOP and SETPOINT act in the core as soon as written, not at a run boundary like the other
       registers: a disable and enable ten cycles apart mid-run clears the count.
     - low
     - Fixed in the Interface: they act on the results that arrive after the write reaches the
       core.
     - ``+test=loop``: a disable and enable a few cycles apart clears the count
   * - 14
     - Word 5 as first planned put the target flag above the reference flag, the reverse of word 0's
       pairs (lost, filled) and of the internal flag vector, so that a writer following word 0
       swaps the channels.
     - low
     - Fixed in the Interface: bit 29 is the reference flag and bit 28 the target flag.
     - the bench's clipping parts with target-only and reference-only saturation
   * - 15
     - The plan did not say whether the copy at the last pulse includes that pulse's own
       saturation. Taken from the register alone, a run whose only saturated point is its last
       pulse reports clear.
     - low
     - Fixed in the Microarchitecture: next-state equations per channel, the clear at the first
       pulse only, not gated by valid.
     - the bench's clipping parts with saturation on the last pulse and at a boundary between
       the pulses
   * - 16
     - peak_fit kept the flags per mirror bank, but every d_close loads the bank that is fitted
       next, so one register gives the same result with two flops fewer per channel.
     - low
     - Fixed in the plan: one 2-bit register loaded at every d_close (14 new flops, not 16).
     - the bench's clipping parts with short runs
   * - 17
     - The Interface gave word 5's zero bits release by release and no rule for the other words'
       unlisted bits, and a row said "a SELECT" where only a SELECT of the other mode abandons a
       run.
     - low
     - Fixed in the Interface: bits not listed are zero, the release history moved to the README
       and the integration notes, and the row reads "a SELECT of the other mode".
     - the bench's whole-word record compare
   * - 18
     - "Clipped" could be read as converter full scale, which at the reset weights never
       saturates the gate unit.
     - low
     - Fixed in the Interface: the flags report the gate unit's saturation only.
     - the bench's clipping parts at the limits 32,767 and -32,768 and at full-scale samples
   * - 19
     - The Microarchitecture's tables and the module lists lacked the new signals and
       ``clip_tracker``, and the timing claim gave no figures.
     - low
     - Fixed: the rows are added, and the claim gives 8 cycles from the last pulse to d_close
       against 25 between two last pulses.
     -
   * - 20
     - At 90 MHz every fast phase is 5.556 ns, yet the Interface, the specification, the models
       page and the integration notes still gave 6.67 ns as the shortest core_clk phase, so a
       bench written from them fails on the first fast cycle.
     - medium
     - Fixed in the documents: the limit is half the fast period (5.556 ns at 90 MHz, 6.667 ns at
       75 MHz) less the mux's own duty distortion, read so from the required 6.67 ns.
     - the clock switch checks on the RTL and the routed netlist at both fast periods, the timed
       one at ss, tt and ff
   * - 21
     - The far banks' capture registers lie in their bank logic up to 2 mm from the read pins, not
       within 50 um as the specification said. The timer keeps +2.2 ns at 90 MHz, but the SRAM
       model of the timed check drives data 3.0 ns after the falling edge, which leaves about
       0.3 ns there (-0.39 ns on the release layout at 90 MHz).
     - medium
     - Fixed in the specification, which now says where the registers are and what holds the
       path. No layout change: the timed check at ss with the 90 MHz clock is the gate, and it
       passes on the 2.0 layout.
     - the timed clock switch check at ss, 11.111 ns (runs 23 and 24)
   * - 22
     - The integration notes had nothing of release 2.0: insertion, the phase limit, power and
       current at 90 MHz (the top's 1% share falls from 0.25 to 0.205 ohm), the constraints for
       the 150 MHz pair, and the abstract that differs from 1.x's only in antenna figures.
     - medium
     - Fixed in the integration notes, with a section for each comb pair.
     - the recorded 2.0 sign-off runs, the clock targets, the views' checks
   * - 23
     - The plan's fallback RTL fixes would move the 289-cycle latency (the accumulators have no
       spare cycle), described what the RTL already does (bank forwarding) and named a saturation
       that the loop's error does not have.
     - medium
     - Fixed in the plan: two adders ahead of the select in bank_rmw, a rearranged subtract in
       track_loop, and no split of the accumulators. No fallback was needed.
     - the bench's fit, loop and slip runs against the model, and equivalence
   * - 24
     - The first reading of release 1.1 at 90 MHz paired a database with parasitics of another
       layout (561 nets of the file missing in the database).
     - low
     - Fixed: read again with the release run's final database and its own parasitics, with no
       parasitic warnings. The worst slack is -1.492 ns over 473 endpoints, and the copied FIFO
       cone is a group of its own.
     - run 22
   * - 25
     - The 75 MHz configuration keeps release 1.0's record rows, which the 2.0 layout cannot meet
       within 2%, and the 90 MHz one has none.
     - low
     - A whole run with ``--record`` of each configuration on the 2.0 layout (run 24). The
       configuration keeps its name, which the locked limits use, and the records of releases 1.0
       and 1.1 stay in ``runs/signoff_release1.csv`` and at their commits.
     - the release run's record check (run 25)
   * - 26
     - The runs page lacked the runs whose figures the plan uses.
     - low
     - Fixed: rows and records for runs 22 to 25.
     - the runs page
   * - 27
     - 75 MHz figures were left in the Interface's clock table, the run length in time, the
       exceptions' bound, the power table and the README, and the plan gave the clock mux's
       paths +9.3 ns where its half-cycle path keeps +3.97 ns.
     - low
     - Fixed in the documents.
     -
   * - 28
     - Release 2.0's capture registers sit in the bank logic in the west, up to 1,954 um from the
       read pins they sample, on a half-cycle path from a typical-only macro. With the simulation
       model's 3.0 ns to data the worst read keeps -0.89 ns at ss at 90 MHz (estimate), and the
       specification had been changed to match the layout (row 21).
     - high
     - Fixed in release 2.1: each bank's R, M and W stages stand in a fence under its read pins,
       every capture register under its pin; the specification again asks for 50 um.
     - floorplan check ``read_capture_um`` (19.5 um), ``make check-read-margin`` (+1.132 ns at
       worst), run 26, run 28
   * - 29
     - The layout has no spare cells, so any fix after tape-out needs new base layers.
     - medium
     - Fixed: 910 spare cells in 130 fixed clusters within 200 um of every cell.
     - ``make check-spares``, run 28
   * - 30
     - Mutant 23 (``core_ready_q`` stuck at 1) survives the main bench at 90 MHz, and only an extra
       bench, which the release bars do not count, catches it.
     - medium
     - Fixed: the bench's reset_core run holds fr_fast_clk through three core resets alone in
       mid-traffic and requires ``pkt_in_ready`` low until the core is ready.
     - sign-off mutants, 27 of 30 at both grades
   * - 31
     - The scan shift and the four-state reset check had not run with routed delays.
     - medium
     - Fixed: both run on the routed netlist with the SDF of ss, tt and ff in ``make signoff``. The
       reset check leaves ``scan_out`` to the shift test on a stitched netlist, where each bit is a
       chain's last flop and some chains end on flops without reset (integration notes, Scan).
     - ``make test-scan-shift-sdf``, ``make test-x-after-reset-sdf``, two faults
   * - 32
     - The floorplan check passes a 54.88 um macro channel and prints ``54.88 >=55.0``, a bound that
       it does not apply (it applied 54.5 um).
     - low
     - Fixed: the row starts on the site grid at or west of its place, so the east channel is
       55.34 um, and the check applies the full 55 um.
     - floorplan check ``macro_edge_channel_um``, fault ``macro_channel_narrowed``
   * - 33
     - The README gave the clock switch limit as half the fast period "less the mux's own
       distortion", which is not the specification's limit.
     - low
     - Fixed in the README, Interface and integration notes: the limit is half the fast period,
       met exactly by the RTL and the zero-delay routed netlist; the figures with routed delays
       stand in a row of their own with their cause, the mux's duty-cycle distortion before any
       switch.
     - clock switch checks
   * - 34
     - An ECO's build has no floorplan stage, so the spare list of the views and the spare check
       would stop on a missing floorplan, and a spare wired up by a metal-only ECO would fail the
       check's tie rule; the notes also had the ECO's [frozen] table name every spare.
     - high
     - Fixed: an ECO's build holds its spares to the base layout's floorplan, ``SPARE_USED`` names
       the spares an ECO uses (checked as connected, listed as used), and the notes name each used
       spare under ``except``.
     - the spare check run with a used spare that is still tied (fails)
   * - 35
     - The scan stripes zigzag row by row between two fences on the same rows: 422 scan links over
       500 um against 51 in release 2.0, 887 mm of scan wire against 589, and about 290 of the added
       slew buffers; two fences were 55 to 57% full after repair.
     - high
     - Fixed: each fence's registers run as one stretch of a chain.
     - run 28
   * - 36
     - The plan said each fence is reached by a clock branch of its own, but the fence registers
       join the tree's register groups by place, and their clock arrives 0.15 to 0.38 ns before
       the macro's ``clk1``.
     - medium
     - Text corrected. A branch for each fence padded to arrive after ``clk1`` would gain that back;
       it is left, because the read target is met without it.
     - ``make check-read-margin``
   * - 37
     - The +1.0 ns read target was printed by a report run by hand and checked nowhere.
     - medium
     - Fixed: ``make check-read-margin`` in ``make signoff`` fails under +1.0 ns.
     - fault ``read_margin_raised``
   * - 38
     - The 3.0 ns of the macro's model is a round figure with no ss corner behind it, so the
       margin's meaning at ss was not stated.
     - medium
     - The Microarchitecture states what the 3.0 ns stands for and the clock to data up to which
       the read still meets (4.0 ns at ss, 1.34 times the model's figure).
     - none; the figures are estimates
   * - 39
     - Read address bits 7 and 8 face north after the turn, not west as the plan said.
     - medium
     - Text corrected.
     -
   * - 40
     - The crossing-net counts held for the target banks only (a reference bank has 28 nets in and
       91 back).
     - low
     - Text corrected.
     -
   * - 41
     - The reason given for two capture rows was wrong (a capture flop is 9.7 to 10.1 um wide, so
       one row would fit).
     - low
     - Text corrected: the second row leaves room for legalization and sizing.
     -
   * - 42
     - The channel sizes of the plan (200 and 250 um) disagreed with the specification and the
       layout (204 and 253 um).
     - low
     - Text corrected.
     -
   * - 43
     - Run 26's record said its figures were without the derates; the report reads the constraints,
       which set them.
     - low
     - Record corrected.
     -
   * - 44
     - The integration notes left out the spare flops' unclocked pins in flat timing, that a counter
       bit with hold and clear needs a whole cluster, and that a metal-only change cannot add an
       antenna diode.
     - low
     - Added to the integration notes.
     -
   * - 45
     - signoff/pending held a 'tool:' row for the spares, but the structure check had run on a
       netlist with all 910 spares and had nothing to report, so no [[allow]] was needed and the
       command was not at fault.
     - medium
     - The row is removed; the integration notes and README say that the structure check ran with
       the spares present and needed no entry.
     - run 30 (release 2.1 rebuilt, structure 7 of 7 without the row)
   * - 46
     - STATUS bits 15:8 counted up to 255 and only a core reset cleared them, which also stops
       acquisition, so after 255 bad packets a host could not see another one.
     - medium
     - Release 2.2: a read of STATUS returns the count and clears it, as it clears bit 24.
     - bench cases in +test=packets, +test=config, +test=reset_core and +test=reset_sys; fault
       status_read_keeps_count; run 31
   * - 47
     - On the stitched netlist ``scan_out`` was unknown after a reset outside scan, and toggled in
       functional use, and the reset check left it out.
     - medium
     - Release 2.2: a gate enabled by ``scan_mode`` in front of each output buffer; the reset
       check on the routed netlist includes ``scan_out`` again.
     - timed reset check at ss, tt and ff; fault scan_gate_left_out (2,372 unknown samples); run 31
   * - 48
     - The spare mix has no buffer and no cell above drive strength 2, so a metal-only fix on a long
       net has only inverter pairs.
     - low
     - Not for this release. The revision rebuffered scan mode with an inverter and a NAND per
       chain, and split the STATUS read over two NANDs; the run record lists what the mix lacked.
     - run 31 record
   * - 49
     - Setup at 90 MHz fell from +0.914 to +0.785 ns in release 2.1, on a path from the slot
       mapper into the arbiter; the revision must leave it as it is.
     - low
     - The revision's nets lie elsewhere; the worst path of each mode is reported before and after.
     - run 31 record
   * - 50
     - The fence registers are clocked 0.15 to 0.38 ns before their macro's clock pin (row 36).
     - low
     - Left for a later base-layer revision.
     -
   * - 51
     - The plan rerouted five nets whose release wiring ran on met4 (the ID decode and four chain
       ends, 528 um of met4 and 16 via3), so met4 and via3 would change.
     - high
     - The ID decode is built again from its two inputs; the four chain ends keep their wiring and
       get only a branch from the new gate to a cut on met2, two shapes short of met4.
     - [frozen] layers met4, via3, met5 and via4 unchanged (run 31)
   * - 52
     - One ``nand2_2`` drove the STATUS read to eight pins in five clusters, 0.197 pF against its
       0.184 pF limit at ss, and a 1.59 ns slew; read data bit 1's NAND4 reached 98% of its limit.
     - medium
     - Two NANDs share the eight bits; the ID gates are bound first, to the nearest clusters.
     - electrical check (run 31)
   * - 53
     - The patch changed only the RTL; the model, the bench's expected values and the Interface
       still gave the old ID and count.
     - medium
     - The patch now holds the model, the bench cases and the documents.
     - bench at both grades
   * - 54
     - The plan's 0.5 ns for the STATUS read was too low; the NAND alone took about 1.4 ns with its
       first load.
     - low
     - The figure is replaced by the sign-off slack.
     - run 31
   * - 55
     - The plan said the STATUS decode selects bits 0 to 2 and 8 to 15; it has 15 loads (bits 0 to
       4, 8 to 15 and 24).
     - low
     - Text corrected.
     -
   * - 56
     - A bad packet and a clearing read can never fall in one cycle: the packet port raises the
       two on exclusive branches, so no port-level test reaches the case.
     - low
     - The Interface says so; the bench tests the nearest timing the ports allow (the read two
       cycles after a bad packet, the next bad packet four cycles after it), and the gates give 1
       in the same-cycle case by construction.
     - bench, +test=packets
   * - 57
     - No register is clock-gated: the clock network takes 28.7 mW of 161.4 mW at 90 MHz and every
       flop's clock pin switches in every cycle, while the 2,048 slot flags see at most four sets a
       cycle.
     - medium
     - Release 3.0 gates the slot flags, the FIFO words, the mirror entries and the configuration
       shadow (Microarchitecture, Power), with logic power goals of 71.9 and 60.2 mW.
     - goals ``logic_power`` in both configurations
   * - 58
     - The drop figure (0.05% at 90 MHz) fed each rail at every met5 pin shape, but the chip top
       joins each rail only at the two ends of each met5 strap.
     - medium
     - Fixed: both configurations feed the rails at the strap ends, found in the DEF by
       ``flow/power_sources.py``; release 2.2 under that feed drops 0.458% at 90 MHz.
     - ir check; ``make check-power-sources``
   * - 59
     - Release 2.2's worst slew was 1.449 of 1.5 ns on a 0.6 mm net driven by a spare NAND, because
       the spare mix had no buffer, no drive above 2 and no AND.
     - low
     - The STATUS read comes from synthesis in 3.0. The spare cluster takes an ``and2_4``, a drive-4
       AND that is also a buffer with one input on the tie's high output (row 66).
     - electrical check; spare check ``spare_mix``
   * - 60
     - ``make release-signoff RELEASE=2.2`` had never been run.
     - low
     - Run once (run 34); its database gave the drop comparison.
     - run 34
   * - 61
     - Row 36 stands: the fence registers are clocked 0.15 to 0.38 ns before their macro's
       ``clk1``.
     - low
     - The gated tree is built anew and the figure is reported again with release 3.0. On the
       first gated layout the fences ran from 0.262 ns before to 0.143 ns after their macro's
       ``clk1`` at ss, and lane 2's reference macro read with +0.957 ns, under the +1.0 ns target
       (run 37). The macros' read clocks are now left out of the balance, so ``clk1`` comes first
       and the fences follow 0.31 to 0.82 ns after it, with +1.564 ns on the worst read.
     - ``make check-read-margin``; ``make fence-clocks``; runs 37 and 38
   * - 62
     - The configuration shadow cannot take one gate: its registers load on a field write, on
       ``run_load``, on command handshakes and in every cycle (the command pulses). With one gate
       on the shadow load, an accepted START would stay high and the active copy would never load.
     - high
     - The pending copy takes one gate per field on its write and the active copy one gate on
       ``run_load``; the pulses and state bits stay ungated.
     - bench at both grades
   * - 63
     - A gate at the leaves adds a level: at ss a gate and a buffer take 1.11 ns against the 0.40 ns
       of the leaf buffer, so gated registers would arrive 0.36 to 0.7 ns late, beyond the 0.257 ns
       left to the insertion limit or the 0.243 ns left to the skew limit.
     - high
     - The wrapper takes ``sdlclkp_4``, and each gate stands where a tap stands. First on its
       register group's branch net, which missed the insertion gate (3.948 ns, run 35); then in
       groups of up to 8 gates with branches of their own from the hub and one level of leaves,
       with the trunk at normal width (run 36). Balancing counts the latest register behind a gate.
     - clock script; insertion gate in the flow; sign-off clocks; runs 36 and 37
   * - 64
     - The savings counted the whole tree per register (3.3 uW), but a gate removes only the levels
       below it (1.56 to 1.85 uW a register at the leaves).
     - low
     - Restated: about 19.2 mW at the leaves, more with the gates at the taps, so about 65 and 55 mW
       against the targets.
     - goals; power by group in the run record
   * - 65
     - The enables do not settle in under 3 ns: the row, the FIFO write and the mirror's write
       come 7 to 8 ns after the launch at ss (+0.9 to +1.7 ns of setup slack in release 2.2).
     - low
     - The margins are taken from the timer's clock-gating checks at ss and ff in both grades.
     - sign-off slack; run record
   * - 66
     - Nine cells in 130 clusters make 2.7% of the function cells, above the 1 to 2% aimed at; 2%
       with nine cells needs a reach of about 227 um.
     - low
     - The cluster is six cells: tie, ``dfrtp_2``, ``mux2_2``, ``nand2_2``, ``inv_2`` and ``and2_4``
       (1.89% at a 193 um worst reach). An XNOR or a NOR now takes a mux and an inverter.
     - spare check (share, reach, ``spare_mix``)
   * - 67
     - Run 37: with the gated tree, the balance padded each macro's read clock up to the latest
       branch, and lane 2's reference macro read with +0.957 ns, under the +1.0 ns target.
     - medium
     - The routed balance no longer pads the read clocks to the latest branch (ec7e995).
     - ``make check-read-margin``; fault ``read_margin_raised``
   * - 68
     - Run 38: unpadded read clocks came 1.105 ns ahead of the latest register, and the
       specification's 0.7 ns skew spans the SRAM clock pins too.
     - high
     - Each read clock takes timed buffers one at a time until it lies within 0.6 ns of the latest
       branch (cdd781c): skew 0.674 ns, worst read +1.070 ns. Both margins are thin. The skew is
       the registers' own spread (run 40), which a closer balance inside the register branches
       would widen; the read, a branch of its own for each fence timed to its macro's clk1.
     - ``make check-clocks``; ``make check-read-margin``; runs 39 and 40
   * - 69
     - The README had grown to 32.6 kB and about 330 lines, with a table and closed and open lists
       for each release since 2.0, so the current figures had to be found among six releases.
     - medium
     - The README describes the current release only, in 150 lines, and the history moved as it
       stood to the Releases page (40b5ae6).
     - the README at release 3.1
   * - 70
     - core_clk skew 0.674 ns at ss against the specification's 0.7 ns (release 2.2: 0.457 ns),
       the spread of the gated branches: a gate's own delay follows its load, and both balances
       looked at a branch's latest sink only.
     - medium
     - Each fence gets a branch of its own, and the routed ECO brings every clock pin into a
       0.45 ns window in rounds on extracted wires, with moves on branches, taps and gates. The
       flow stops above 0.50 ns of skew in either functional mode.
     - the final stage's clock gate, ``make check-clocks``; runs 43 and 44
   * - 71
     - The half-cycle read estimate had +1.070 ns against +1.0 ns, on lane 2's target macro, whose
       fence registers were clocked up to 0.26 ns before its ``clk1``.
     - medium
     - Every ``clk1`` opens the window and its fence follows at least 0.2 ns later where the
       moves allow. The read is held to +1.3 ns and each fence to its ``clk1`` or later.
     - ``make check-read-margin``, ``make fence-clocks``; runs 43 and 44
   * - 72
     - Setup at ss in the fast mode at 90 MHz fell to +0.542 ns (releases 2.1 and 2.2: +0.785 ns),
       on stage M of lane 1's reference fence, whose registers hung on five branches 0.43 ns apart
       after the common path's credit.
     - low
     - Stage M starts and ends under the fence's one tap, and the routed repair aims at +0.9 ns.
       The 90 MHz configuration has a goal of at least +0.785 ns on ``setup_slack_ns``.
     - sign-off goals; runs 43 and 44
   * - 73
     - The ECO took its first round's arrivals from sign-off's parasitics where they existed and
       every later round's from its own extraction. On release 3.0 the two differ by -0.052 to
       +0.068 ns a sink, more than the window's guard, and on sign-off's extraction release 3.0's
       skew is 0.705 ns, over the specification's 0.7 ns.
     - medium
     - The ECO always extracts its own wires. ``make check-clocks`` also reads the clock targets
       at ss on sign-off's extraction, with the 0.50 ns skew bar.
     - ``make check-clocks``; run 44
   * - 74
     - The plan derived the +1.3 ns read from lane 2's target macro, but the read less the fence's
       head start is about constant per macro and lowest on lane 3's reference macro (+1.145 ns
       on release 3.0). At a head start under 0.15 ns that macro falls below +1.3 ns, which the fence check
       at zero still passes.
     - low
     - The plan's derivation is corrected (a head start of 0.20 ns gives at least +1.35 ns). The
       fence check keeps its bar at zero, and the read check holds the read itself.
     - ``make check-read-margin``; run 44
   * - 75
     - The fence aim (within 0.10 ns of the latest) cannot always be met: lane 2's reference fence
       ended 0.121 ns under the latest, because the smallest move left (0.25 ns) was larger than
       its room.
     - low
     - The aim is stated as a best effort, and a ``clkbuf_8`` ahead of a tap (0.17 ns) was added
       as a finer move. Every fence now comes at least 0.247 ns after its clk1.
     - ``make fence-clocks``; run 43
   * - 76
     - Plan figures were wrong: 49 ungated branches, not 52; release 3.0's ECO added 47 buffers of
       0.486 ns, 27 of them on branches other than read clocks; sign-off's setup has come out
       above the flow's (+0.542 against +0.216 ns), not within 50 ps.
     - low
     - Corrected in the plan. The routed setup repair to +0.9 ns stays as a guard for the goal.
     - the plan
   * - 77
     - In the first sign-off trial, electrical failed: 101 scan enable pins with 1.594 ns of slew
       at ss, over 1.5 ns. The tree stage's setup repair, which the fence branches set off on two
       endpoints, had taken out 805 buffers, among them the scan enable's tree, which the timer
       holds constant in the fast mode.
     - high
     - Both setup repairs take out no buffers. Electrical then passed.
     - sign-off electrical; run 43
   * - 78
     - Hold into a fence read +0.078 ns at ff at sign-off against +0.121 ns on the flow's
       extraction (lane 2's reference fence, ``a_points[12]`` to ``r_points[12]``), under the
       project's +0.10 ns.
     - medium
     - The routed ECO repairs hold to +0.13 ns (1,418 hold buffers against 766 on run 43's last
       layout). Sign-off then read +0.122 ns, and +0.126 ns on the release.
     - sign-off slack; runs 43 and 44
   * - 79
     - ``sys_rst_n`` alone with a record waiting behind a stalled header: while the port's reset held
       its flops, the formatter read the FIFO at one word a cycle and threw the words away (12 in
       200 ns), so the next record was lost too, and for two cycles after the reset its copy of the
       core reset level read as a core reset and closed a record header with the abort word.
     - high
     - The sys-side resets assert at sys_clk edges; the formatter reads the FIFO only while a flag
       cleared by the port's reset is set, and its view of the core reset is a flag that only the
       core reset clears.
     - ``+test=reset_sys``; ``make test-reset-edges``
   * - 80
     - A write or command whose last word the port took in the cycle before ``sys_rst_n`` fell was
       lost: the parser's flops that held it were cleared by the pin's own edge before it reached
       the registers.
     - high
     - The parser's reset is a third synchronizer stage, one edge after the formatter's, and a write
       taken up to the edge where the port's reset takes effect reaches the registers.
     - ``+test=reset_sys``; ``make test-reset-edges``
   * - 81
     - Each reset reached registers of the other reset domain between clock edges: the FIFO's read
       enable, the register file's write enable, address and data and the packet outputs moved
       11.5 ns after an edge for ``sys_rst_n``, and ``pkt_in_ready`` fell 12.5 ns after an edge for
       ``core_rst_n``, inside the setup window of the FIFO pointers and of the host.
     - high
     - Both sys-side synchronizers carry the assertion through their flops; a register access waits in
       the parser while the core is not ready; the FIFO's read side takes the write pointer through
       three stages. The crossing entries and the reset exceptions name what the pins now reach.
     - ``make test-reset-edges``; sign-off crossings
   * - 82
     - A lost result whose maximum lay more than h from the centre reported a vertex offset (2.5
       slots for a maximum at slot 2 with h = 1), because the averages around it reach past the
       snapshot.
     - medium
     - The offset is forced to zero for a maximum outside the centre's h, at every h.
     - ``+test=fit``
   * - 83
     - At h = 4, a run closing 729 cycles after the one before fired ``p_average_fits`` on legal
       input: the divider still showed the done and overflow of the abandoned vertex division.
     - low
     - The assertion checks the divider only where an average is done, at every h.
     - ``make test-fit-h4``
   * - 84
     - The clock switch check took the fast mode's own shortest phase as its limit, down to 0.1 ns
       under half the period, so the routed netlist's 6.626 and 5.515 ns phases passed.
     - medium
     - The limit is half the fast period at both grades. With a 50% frame clock any difference of
       the rise and fall delays from the pin to core_clk leaves one phase short, so the check fails
       on the routed netlist with delays and stands as a listed miss.
     - ``make test-clock-switch-sdf``; ``signoff/pending``
   * - 85
     - After the first mend a write whose data word the port took at the first sys_clk edge after
       ``core_rst_n`` fell still went to the registers one edge before the reset reached the sys
       side, and the reset cleared it (SETPOINT read back 0 at six reset moments).
     - high
     - A completed register access waits one cycle before it goes to the registers, by when that
       reset holds it until the core is ready.
     - ``make test-reset-edges``
   * - 86
     - The sys-side synchronizers have no clear of their own, so with sys_clk stopped during a
       reset pulse, or at power-up, nothing on the sys side is reset: the FIFO's write pointer was
       cleared in the core and its read pointer not, and stale words reached the host.
     - high
     - No change to the RTL, which asserts the sys-side resets at sys_clk edges by design. The
       Interface, the specification and the integration notes require sys_clk to run while either
       pin is low, at power-up too.
     - the documents
   * - 87
     - ``sys_rst_n`` alone with the formatter idle as a record reaches the FIFO's head: the formatter
       takes its first word at the edge where the reset takes effect, ``pkt_out_valid`` pulses and
       is cleared, and the rest of the record is skipped, so the whole record is lost unseen.
     - medium
     - Stated in the Interface: a record whose first word is taken at that edge is lost like one
       being sent, and a flop loaded at that edge can pulse just after it, which a host sampling
       at its edges reads as cleared.
     - the Interface
   * - 88
     - A read taken in the three cycles before ``sys_rst_n`` takes effect can be performed with its
       response lost, so a STATUS read can clear its fields unseen, while a later one is dropped.
     - medium
     - Stated in the Interface's Resets table.
     - the Interface
   * - 89
     - A STOP that waited in the parser across a core reset is refused once the core is ready, so
       the first STATUS read after the reset returns the refused flag, against the Resets table's
       0 in both fields.
     - medium
     - The table says that an access that waited across the reset can set them again.
     - the Interface
   * - 90
     - The specification's reset exception rows and minimum pulse described the old structure (six
       synchronizer stages with reset pins, three bypass muxes, two stages).
     - low
     - Rewritten for the current structure, with the counts of the new layout (14 and 4,451).
     - ``make exception-counts``
   * - 91
     - The assertion of the sys-side resets leaves a synchronizer at an edge and must settle
       through the reset tree within the cycle, but the timer stops at clear pins by default, so no
       check timed those paths.
     - low
     - ``make check-reset-assertion`` times them with the clear arcs enabled.
     - ``make check-reset-assertion``
   * - 92
     - After power-up the packet port's outputs are unknown until the second or third sys_clk edge
       with a reset pin low.
     - low
     - Stated in the Interface.
     - the Interface
