Run 48: the RTL mends of release 3.2, laid out and checked before sign-off
==========================================================================

Release 3.1's RTL had five faults: ``sys_rst_n`` drained the result FIFO and made a record header
into an abort, a write taken just before ``sys_rst_n`` was lost, each reset reached registers of
the other domain between clock edges, a lost result beyond h reported a vertex offset, and an
assertion of the fit fired at h = 4 on legal input. The clock switch check also took a limit below
the specification's. This run covers the mends (review rows 79 to 92), each checked as it was
made, and the layouts that they gave. Every layout was built from synthesis to the views at 8
threads in the development tree, about 5 minutes each.

First mend and its layout
-------------------------

Both sys-side reset synchronizers took the assertion through their flops, the parser got a reset
one edge later than the formatter's, the formatter read the FIFO only under a flag of the port's
reset, and the FIFO's read side took the write pointer through three stages (0b555e8). The fit
mends came in the same step (84abca2). The final stage's clock gate passed, and sign-off's
crossings check failed on the old entry::

    PASS core_clk_fast_ss_100C_1v60_insertion_ns 3.585 3.70
    PASS core_clk_fast_ss_100C_1v60_skew_ns 0.409 0.50
    FAIL  crossings    11 of 12 items passed, 69 s
            fail reset/sys_rst_n: u_clock_reset.u_sys_reset_sync.stage2_q: matches no crossing that
            an earlier entry has not taken

The pin now reaches only the first stage. The entry names that stage alone, the ``core_rst_n``
entry names its nine registers instead of none, and core ready became a synchronized level of its
own; crossings then passed 13 of 13. A comment change in the constraints rebuilt the layout byte
for byte the same (final DEF MD5 56d5e941...).

The reset edge test, written for the third fault, then failed on this RTL in 6 of 72 resets: a
write whose data word the port took at the first sys_clk edge after ``core_rst_n`` fell went to
the register file one edge before the reset reached the sys side, and the reset cleared it
(``SETPOINT reads 00000000 after the reset, 0010003d was written``). A completed access now waits
one cycle before it goes to the registers (5904264), and the test passed 72 of 72, from the
unknown start and from a random one.

Second layout
-------------

The extra cycle moved the layout (final DEF MD5 9ddfded2...). An independent review of the mended
scheme followed (rows 86 to 92), with the document faults fixed, the sys_clk rule stated, and
``make check-reset-assertion`` added; the constraints' comment changed again and the layout
rebuilt byte for byte the same. The own checks on it, before sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - first layout (56d5e941)
     - second layout (9ddfded2)
   * - core_clk skew at ss, flow's extraction, fast / slow
     - 0.409 / 0.409 ns
     - 0.486 / 0.486 ns
   * - core_clk insertion at ss, fast / slow
     - 3.585 / 3.633 ns
     - 3.529 / 3.556 ns
   * - half-cycle read estimate, worst macro
     - +1.355 ns
     - +1.458 ns
   * - fence registers after their clk1, worst fence
     - +0.209 ns
     - +0.219 ns
   * - gate enables, setup / hold, worst of every mode at ss and ff
     - +3.422 / +0.787 ns
     - +2.324 / +0.703 ns
   * - reset assertion, to the outputs / to every register
     - not built yet
     - +3.523 / +1.919 ns
   * - routed netlist against the RTL
     - not run
     - proved, 903 of 903 points
   * - shortest core_clk phase with the hand-off SDF, 90 / 75 MHz, ss
     - 5.511 / 6.622 ns
     - 5.499 / 6.610 ns

The last row fails the clock switch check, whose limit is now half the fast period at both
grades (it had been the fast mode's own shortest phase, down to 0.1 ns under). At ss a rising
``fr_fast_clk`` edge reaches core_clk 57 ps later than a falling one: 65 ps on the wire from the
pin to the mux's NAND gate, which the hand-off SDF gives under the constraints' driving cell, and
8 ps the other way in the two NAND stages (tt 46 and 3 ps, ff 37 and 1 ps). The check stands as
a listed miss, and the fault entry that delays the fast leg's enable judges with a 0.1 ns
allowance, with which the unfaulted run passes and the faulted one fails on 40 glitches of 1.5 to
5.0 ns.

First sign-off of the second layout, and the slew repairs
---------------------------------------------------------

A whole sign-off run of the second layout with ``--record`` (stopped after its 90 MHz
configuration) passed 28 checks and failed two::

    FAIL  electrical   25 of 28 items passed, 480 s
            fail slew/fast/ss_100C_1v60: 49 pins over; worst
            u_slot_pipeline.tags.group[3].block[8].block_flags[1]$_DFF_PP0_/SCE 1.504 ns (at most 1.5)
    FAIL  faults       15 of 17 items passed, 370 s
            error packet_valid_setup_sdf: the command fails without the fault
            fail clock_legs_not_interlocked: the command exited with 2 and did not print
            'CLOCK SWITCH CHECK FAIL'

The faults were the test runners': the reset test on routed delays still counted the recovery
checks of the sys-side synchronizers, which no longer have clear pins (16, not 24), and the
clock switch check gave no verdict when the design's ``legs_apart`` assertion stopped the run; both
were mended (9388e71) and pass. Electrical took four trials, each rebuilt from the routing stage
in a scratch build folder and judged by sign-off's parasitics, electrical and slack checks alone:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - worst pin at sign-off
   * - a
     - routing stage's slew repair with 10% to spare
     - the same scan enable leaf, 1.503 ns: the repair skips nets under case analysis
   * - b
     - ``scan_en`` freed for that repair
     - a fence register's data pin, 1.512 ns, behind a buffer that drove 924 um (1.44 ns on the
       flow's extraction)
   * - c
     - routing stage's margin 20%, a slew repair in the routed ECO (its first form also buffered
       core_clk's root, the mux output ahead of the trunk, and put the fast mode's insertion at
       3.734 ns, over the final stage's gate, so the muxes' outputs are held during it)
     - a ``clkbuf_1`` of the shift-mode hold repair beside its driver, 1.53 ns and 83 fF
   * - d
     - slew and load repair after each hold repair, in the ECO and in the shift-mode stage
     - none: electrical 28 of 28, slack 69 of 69

The last trial is the layout of release 3.2 (final DEF MD5 83c5d5fe..., skew 0.441 ns, insertion
3.569 / 3.596 ns at ss), signed off by run 49.

Bench and the logic checks
--------------------------

The testbench's new checks failed on the RTL before the mends as the faults showed, and all
twelve runs pass on the mended RTL in both simulators at both grades. ``make ci-signoff`` on the
second layout's sources: bench 18 of 18, coverage 98.7% of lines and 96.9% of branches, mutants
27 of 30 and 17 of 20. The 75 MHz configuration's size, structure, crossings, equiv and rtl
checks passed on the second layout (rtl rests 144 of 28,332 points on 20,000 random cycles, as
before).
