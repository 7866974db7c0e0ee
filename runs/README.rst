Runs
====

One row for each layout run that decided something, failed ones included. Setup and hold are
the worst slack over the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners in the fast mode,
from the flow's own report; sign-off figures are in the records. Cells are placed standard cells
without taps, fill and decap. Overflow is global-route overflow in edges over capacity. Up to run
21 the fast mode runs at 75 MHz, from run 22 at 90 MHz.

``signoff.csv`` is the sign-off record of release 3.3, one set of rows for each grade's
configuration (``los_engine`` at 75 MHz, ``los_engine_90mhz``), written by run 51 with
``--record``; release 3.2's, written by run 49, stands at 634eb0d, release 3.1's, written by run
45, at 9ae87a0, and release 3.0's, written by run 38, at cdd781c. Metal revision 2's rows (``los_engine_rev2``, ``los_engine_rev2_90mhz``) from run 32
stay beside them; release 2.1's stands at e078f76, release 2.0's at be37078. From run 28 cells are the function's cells, and
the 910 spare cells are counted apart. ``signoff_release1.csv`` keeps the records of releases 1.0 (``los_engine``) and 1.1
(``los_engine_eco1``) as they stood when those releases were signed off; each release's commit
holds the same rows.

.. list-table::
   :header-rows: 1

   * - run
     - commit (RTL)
     - stage reached
     - WNS / TNS (ns)
     - hold WNS (ns)
     - overflow
     - router DRC
     - cells placed / final
     - cell area (um2)
     - record
   * - 1
     - d89000c, h = 3
     - placement, trial global route
     - -0.24 / -0.57, ideal clocks
     - not run
     - 36,927 (5% of the die over capacity, peak 256%)
     - not run
     - 54,989 / -
     - 612,634
     - ``run01_first_placement.rst``
   * - 2
     - f4fba07, h = 3
     - GDS and views
     - +0.49 / 0
     - +0.139
     - 166 tracks on 160 edges, peak 104%
     - 0
     - 42,208 / 44,100
     - 551,658
     - ``run02_first_gds.rst``
   * - 3
     - 28be705, h = 1
     - GDS and views
     - +1.05 / 0
     - +0.170
     - 101 edges, peak 102%
     - 0
     - 37,743 / 38,953
     - 490,534
     - ``run03_half_width.rst``
   * - 4 to 9
     - branch clock-tree, h = 1
     - GDS and views
     - +0.51 to +0.73 / 0
     - +0.107 to +0.151
     - 70 to 100 edges, peak 101 to 105%
     - 0
     - 37,888 / 39,164 to 40,121
     - -
     - ``run04_clock_tree.rst``
   * - 10
     - 28be705, h = 1
     - whole sign-off
     - +1.281 / 0 (sign-off)
     - +0.063 (sign-off)
     - 101 edges
     - 6 (KLayout)
     - 37,743 / 38,953
     - 490,534
     - ``run10_signoff.rst``
   * - 11
     - a6edc03, h = 1
     - whole sign-off
     - +1.200 / 0 (sign-off)
     - +0.023 (sign-off)
     - 79 edges
     - 3 (KLayout)
     - 39,108 / 40,648
     - 496,093
     - ``run10_signoff.rst``
   * - 12
     - fa1d7c6, h = 1
     - whole sign-off, SIGNOFF PASS
     - +1.060 / 0 (sign-off)
     - +0.142 (sign-off)
     - 92 edges
     - 0 (KLayout)
     - 39,114 / 40,863
     - 496,700
     - ``run10_signoff.rst``
   * - 13
     - ff123c8, h = 1, fixed outline
     - final, stopped by the insertion gate
     - +0.803 / 0
     - +0.154
     - 84 edges
     - 0
     - 38,550 / 41,124
     - 507,663
     - ``run13_clock_margin.rst``
   * - 14
     - ff123c8
     - GDS
     - +0.763 / 0
     - +0.156
     - 101 edges
     - 0
     - 38,550 / 40,003
     - 502,172
     - ``run13_clock_margin.rst``
   * - 15
     - ff123c8
     - GDS
     - +0.436 / 0
     - +0.153
     - 93 edges
     - 0
     - 38,550 / 40,327
     - 505,044
     - ``run13_clock_margin.rst``
   * - 16
     - ff123c8
     - GDS, partial sign-off passed
     - +0.514 / 0 (+0.734 sign-off)
     - +0.161 (+0.155 sign-off)
     - 108 edges
     - 0
     - 38,550 / 40,370
     - 504,969
     - ``run13_clock_margin.rst``
   * - 17
     - 4c4ac43, loop first fix
     - GDS; whole sign-off passed but for the record check
     - +0.643 / 0 (+0.774 sign-off)
     - +0.164 (+0.125 sign-off)
     - 217 edges
     - 0
     - 38,342 / 39,928
     - 507,000
     - ``run13_clock_margin.rst``
   * - 18
     - 288e7e8, then a6c1110, loop second fix
     - GDS
     - +0.018, then +0.759 / 0
     - +0.158, then +0.151
     - 128 edges (a6c1110)
     - 0
     - 39,619, then 39,879 / 41,293, then 41,566
     - 500,211, then 502,834
     - ``run18_loop.rst``
   * - 19
     - 257ea13 (RTL a6c1110), release 1.0
     - whole sign-off with --release, SIGNOFF PASS
     - +0.967 / 0 (sign-off)
     - +0.138 (sign-off)
     - 128 edges
     - 0 (KLayout)
     - 39,879 / 41,566
     - 502,834
     - ``run19_release.rst``
   * - 20a
     - bc705d0, first ECO layout of the clipped flags
     - ECO stage to GDS, sign-off of the ECO configuration without bench checks: electrical failed
       (a dump register's output overloaded, core_rst_n read ahead of its buffer)
     - +0.911 / 0 (sign-off)
     - +0.137 (sign-off)
     - incremental
     - 0 (KLayout)
     - 41,566 + 559 - 64
     - 505,930
     - ``run20_eco1.rst``
   * - 20
     - cfee65c to the release 1.1 commits, clipped-flag ECO on the release 1.0 layout
     - ECO stage to GDS, whole sign-off of the ECO configuration with --record, then --release: SIGNOFF PASS
     - +0.665 / 0 (sign-off)
     - +0.138 (sign-off)
     - incremental
     - 0 (KLayout)
     - 41,566 + 560 - 64 = 42,062 final
     - 505,949
     - ``run20_eco1.rst``
   * - 21
     - c28c077, release 1.1 (ECO on release 1.0)
     - clean-checkout ``make signoff`` of both releases; the ECO's whole sign-off with --release:
       SIGNOFF PASS, nothing open; release 1.0's whole sign-off: SIGNOFF PASS; the kit's density
       deck run apart on both layouts: passed
     - +0.665 / 0 (sign-off)
     - +0.138 (sign-off)
     - incremental
     - 0 (KLayout)
     - 41,566 + 560 - 64 = 42,062 final
     - 505,949
     - ``run21_release11.rst``
   * - 22
     - release 1.1's final database read with the 90 MHz constraints, nothing rebuilt
     - timing report only
     - -1.492 / -180.8 (sign-off parasitics)
     - +0.556 (ss)
     - -
     - -
     - - / 42,062
     - 505,949
     - ``run22_90mhz_first.rst``
   * - 22a
     - 896bb11 (RTL 1a089a3), 90 MHz, pins chosen by the placer
     - GDS; abstract check failed (144 differences)
     - +0.263 / 0
     - +0.153
     - 159 edges
     - 0
     - 40,774 / 42,464
     - 509,643
     - ``run22_90mhz_first.rst``
   * - 22b
     - uncommitted, before 896bb11: released pins placed by the pin command
     - GDS; abstract check failed (70 differences, north pins 2 to 5 nm off)
     - +0.015 / not read
     - not read
     - not read
     - not read
     - - / -
     - -
     - ``run22_90mhz_first.rst``
   * - 22c
     - 896bb11, released pins drawn exactly
     - GDS, whole sign-off of the 90 MHz configuration: passed but for the record and a fault
       that needs the views
     - -0.046 / -0.10 (+0.229 sign-off)
     - +0.154 (+0.147 sign-off)
     - 171 edges
     - 0
     - 39,614 / 42,767
     - 506,492
     - ``run22_90mhz_first.rst``
   * - 22d
     - 896bb11, placed repair at +0.5 ns, later repairs at +0.1 ns
     - final, stopped by the insertion gate (3.712 ns, slow mode)
     - +0.508 / 0
     - +0.155
     - 154 edges
     - 0
     - 41,319 / 43,006
     - 512,773
     - ``run22_90mhz_first.rst``
   * - 22e, 23
     - 6363d28, placed repair at +0.3 ns, later repairs at +0.2 ns
     - GDS and views
     - +0.608 / 0
     - +0.153
     - 166 edges
     - 0
     - 40,982 / 42,560
     - 509,291
     - ``run22_90mhz_first.rst``
   * - 24
     - 7c40aee (RTL 1a089a3), release 2.0 layout
     - views, whole sign-off of both grades with --record: SIGNOFF PASS at both; every own check
       passed
     - +0.608 / 0 (+0.914 sign-off at 90 MHz, +2.910 at 75 MHz)
     - +0.153 (+0.140 sign-off)
     - 166 edges
     - 0 (KLayout, density rules included)
     - 40,982 / 42,560
     - 509,291
     - ``run24_record.rst``
   * - 25
     - be37078, release 2.0
     - clean-checkout ``make signoff`` with --release on both grades: SIGNOFF PASS at both,
       nothing open; every own check passed
     - +0.608 / 0 (+0.914 sign-off at 90 MHz, +2.910 at 75 MHz)
     - +0.153 (+0.140 sign-off)
     - 166 edges
     - 0 (KLayout, density rules included)
     - 40,982 / 42,560
     - 509,291
     - ``run25_release20.rst``
   * - 26
     - c445921 (RTL 1a089a3), scratch build
     - read-side fences, three runs to the final database: capture registers left to the placer
       (180.5 um, failed), moved under their pins (19.4 um, insertion 3.774 ns failed), tap from
       the registers outside the fences (3.509 / 3.567 ns)
     - +0.298 / 0 (flow, 26c)
     - not read
     - 257 edges
     - 0
     - 43,491 / 43,491 function cells with the first spares (26c)
     - not read
     - ``run26_bank_fences.rst``
   * - 27
     - be37078, release 2.0, in a worktree
     - ``make release-signoff RELEASE=2.0``: both grades SIGNOFF PASS under the release bars, every
       own check passed, final DEF as released
     - as run 24
     - as run 24
     - as run 24
     - 0
     - 40,982 / 42,560
     - 509,291
     - ``run27_release20_worktree.rst``
   * - 28
     - acab430 (RTL 1a089a3), release 2.1's layout
     - ``make signoff`` with --record on both grades: 75 MHz SIGNOFF PASS, 90 MHz failed its
       faults check on the timed scan shift bench's reset release (fixed, faults then 12 of 12);
       every own check passed
     - +0.528 / 0 (+0.785 sign-off at 90 MHz, +2.940 at 75 MHz)
     - +0.148 (+0.116 sign-off)
     - 292 edges
     - 0 (KLayout, density rules included)
     - 41,303 / 43,071 function cells, and 910 spares
     - 518,500 with the spares
     - ``run28_record.rst``
   * - 29
     - 37bcc12, release 2.1
     - clean-checkout ``make signoff`` with --release on both grades: SIGNOFF PASS at both, nothing
       failing; every own check passed
     - +0.528 / 0 (+0.785 sign-off at 90 MHz, +2.940 at 75 MHz)
     - +0.148 (+0.116 sign-off)
     - 292 edges
     - 0 (KLayout, density rules included)
     - 41,303 / 43,071 function cells, and 910 spares
     - 518,500 with the spares
     - ``run29_release21.rst``
   * - 30
     - 37bcc12, release 2.1, in a worktree
     - ``make release-signoff RELEASE=2.1``: both grades SIGNOFF PASS (lock N/A in the worktree),
       15 of 15 steps, final DEF repeats release 2.1's
     - +0.785 / 0 sign-off at 90 MHz, +2.940 at 75 MHz
     - +0.116 sign-off
     - as run 28
     - 0
     - as run 28
     - as run 28
     - ``run30_release21_worktree.rst``
   * - 31
     - d69168d and before, metal revision 2 on release 2.1
     - three development layouts of the revision: every changed net routed anew (met4 and via3
       changed, frozen 9 of 11), kept wiring as one pin (antennas failed on two nets), and a branch
       to a cut on met2 (frozen, antennas, routing passed)
     - not timed
     - not timed
     - none (the changed nets alone, on met1 to met3)
     - 0
     - 41,303 / 43,071 as release 2.1, 40 to 42 spares used
     - 518,500 with the spares
     - ``run31_rev2_layouts.rst``
   * - 32
     - d69168d, metal revision 2
     - ``make eco-signoff ECO_SIGNOFF_FLAGS=--record``: both revision configurations SIGNOFF PASS,
       every own check passing; a first run (32a) failed the exceptions check on scan_out and two
       faults' clean runs
     - +0.785 / 0 sign-off at 90 MHz, +2.021 at 75 MHz
     - +0.116 sign-off
     - none
     - 0 (KLayout, density rules included)
     - 41,303 / 43,071, 42 spares used
     - 518,500 with the spares
     - ``run32_rev2_record.rst``
   * - 33
     - e078f76, release 2.2
     - clean-checkout ``make signoff`` with --release for release 2.1 and the revision: all four
       configurations SIGNOFF PASS, nothing failing; every own check of both passed
     - +0.785 / 0 sign-off at 90 MHz, +2.021 at 75 MHz
     - +0.116 sign-off
     - as run 32
     - 0 (KLayout, density rules included)
     - 41,303 / 43,071, 42 spares used
     - 518,500 with the spares
     - ``run33_release22.rst``
   * - 34
     - e078f76, release 2.2 in a worktree
     - ``make release-signoff RELEASE=2.2``: 30 of 32 steps; two routing checks killed for lack of
       memory, both passed again alone
     - as run 32
     - as run 32
     - as run 32
     - as run 32
     - as run 33
     - as run 33
     - ``run34_release22_worktree.rst``
   * - 35
     - 6a0622e (release 3.0 RTL, first pass)
     - tree stage in seven trials, final stage once; stopped at the insertion gate (3.948 ns)
     - not timed
     - not timed
     - not routed to sign-off
     - not run
     - not counted
     - not counted
     - ``run35_gated_tree.rst``
   * - 36
     - 3b51d87 to af2b09d, then 8d253e3 (gate groups)
     - tree stage in ten trials, final stage in six; the chosen tree's whole sign-off (af2b09d)
       failed port buffers, recovery and the RTL reader; fixed in 9ff3940 and 8d253e3
     - -0.134 / -1.404 sign-off (recovery, shift mode), then met
     - +0.147 sign-off
     - not counted
     - 0
     - not counted
     - 514,920 (af2b09d)
     - ``run36_gate_branches.rst``
   * - 37
     - c0fc12e
     - whole sign-off with --record: 75 MHz SIGNOFF PASS, 90 MHz failed faults on the read margin
       (+0.957 ns, target +1.0); stopped in the timed own checks
     - +0.644 / 0 sign-off
     - +0.152 sign-off
     - not counted
     - 0
     - 43,253 placed
     - 512,791
     - ``run37_record.rst``
   * - 38
     - ec7e995, read clocks unpadded
     - whole sign-off with --record: both grades SIGNOFF PASS, wrote ``signoff.csv``; own clock
       check failed (skew 1.105 ns with the SRAM clock pins)
     - +0.544 / 0 sign-off
     - +0.147 sign-off
     - not counted
     - 0
     - 43,254 placed
     - 512,177
     - ``run37_record.rst``
   * - 39
     - cdd781c, release 3.0
     - clean-clone ``make signoff`` with --release: 75 MHz SIGNOFF PASS; 90 MHz failed faults for
       lack of disk, then SIGNOFF PASS alone (31 checks); every own check passed
     - +0.542 / 0 sign-off at 90 MHz, +2.697 at 75 MHz
     - +0.144 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 43,265 placed
     - 512,278
     - ``run39_release30.rst``

   * - 40
     - cdd781c, release 3.0
     - clean-clone ``make signoff`` with --release in one piece: both grades SIGNOFF PASS (31 and
       30 checks), every own check passed (18 steps), figures equal to run 39's
     - +0.542 / 0 sign-off at 90 MHz, +2.697 at 75 MHz
     - +0.144 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 43,265 placed
     - 512,278
     - ``run40_release30_whole.rst``
   * - 41
     - 47cd473, power recovery in the tree stage (trial)
     - routed, sign-off power and slack alone at 90 MHz: logic power 64.50 mW against 64.56,
       setup +0.327 against +0.542 ns; not taken
     - +0.327 / 0 sign-off
     - +0.125 sign-off
     - not counted
     - not run
     - not counted
     - not counted
     - ``run41_power_sizing.rst``
   * - 42
     - cdd781c, release 3.0 in a worktree
     - ``make release-signoff RELEASE=3.0``: both grades SIGNOFF PASS (lock N/A), 18 of 18 steps,
       final DEF and figures equal to run 40's
     - +0.542 / 0 sign-off at 90 MHz, +2.697 at 75 MHz
     - +0.144 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 43,265 placed
     - 512,278
     - ``run42_release30_worktree.rst``
   * - 43
     - ba74d68 (release 3.0's RTL)
     - eight layouts from the tree stage, a branch for each fence and the routed clock window;
       sign-off trials of timing, power and drop: core_clk skew 0.674 to 0.474 ns, worst read
       +1.070 to +1.385 ns
     - +1.040 / 0 sign-off at 90 MHz, +3.195 at 75 MHz
     - +0.122 sign-off
     - not counted
     - 0 (router)
     - 40,454 / 43,614
     - 511,446
     - ``run43_clock_window.rst``
   * - 44
     - 7427a30 (release 3.0's RTL)
     - ``make signoff`` with --record: both grades SIGNOFF PASS, 18 of 19 own steps; the clock
       check on sign-off's extraction failed (skew 0.541 ns), which found the via resistances
       missing from the flow's extraction
     - +1.040 / 0 sign-off at 90 MHz, +3.195 at 75 MHz
     - +0.122 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 43,614 final
     - 519,373
     - ``run44_record_trial.rst``
   * - 45
     - e165fc4 (release 3.0's RTL)
     - ``make signoff`` with --record on release 3.1's layout: 90 MHz SIGNOFF PASS, 75 MHz routing
       check killed for memory, 16 of 19 own steps (clock check on sign-off's extraction 0.537
       ns, timed clock switch check at ff)
     - +1.040 / 0 sign-off at 90 MHz, +3.195 at 75 MHz
     - +0.126 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 44,437 placed
     - 519,612
     - ``run45_record31.rst``
   * - 46
     - 9ae87a0, release 3.1
     - clean-clone ``make signoff`` with --release in one piece, configurations one at a time: both
       grades SIGNOFF PASS (31 and 30 checks), 18 of 19 own steps (the clock check on sign-off's
       extraction, listed in ``signoff/pending``), figures equal to run 45's
     - +1.040 / 0 sign-off at 90 MHz, +3.195 at 75 MHz
     - +0.126 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 44,437 placed
     - 519,612
     - ``run46_release31.rst``
   * - 47
     - 323c347 with the balance window at 0.40 ns (trial)
     - final stage, stopped by the clock gate: skew 0.500 ns, slow-mode insertion 3.701 ns; not
       taken
     - not judged
     - not judged
     - not counted
     - not judged
     - not counted
     - not counted
     - ``run47_narrow_window.rst``
   * - 48
     - 0b555e8 to 641e54c, release 3.2's RTL (trials)
     - views: the first mend's layout (skew 0.409 ns), whose crossing entry failed and was
       narrowed; the layout with a register access held one cycle (skew 0.486 ns), whose first
       sign-off failed electrical (scan enable leaf 1.504 ns) and two faults; four slew trials
       to the layout of run 49 (skew 0.441 ns)
     - not judged
     - not judged
     - not counted
     - not judged
     - not counted
     - not counted
     - ``run48_reset_mends.rst``
   * - 49
     - 641e54c, release 3.2 (record in 634eb0d)
     - clean-clone ``make signoff`` with --record, configurations one at a time: both grades
       SIGNOFF PASS (30 and 29 checks), 19 of 22 own steps (clock targets on sign-off's
       extraction, the clock switch check with routed delays and the cell count, listed in
       ``signoff/pending``)
     - +1.072 / 0 sign-off at 90 MHz, +3.175 at 75 MHz
     - +0.155 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 45,772 placed
     - 532,326
     - ``run49_record32.rst``
   * - 50
     - 9ae87a0 rebuilt; 641e54c's routed database with two other routed setup repairs; one
       placement trial; 7aec43c
     - final: release 3.1 rebuilt (DEF as released) and traced stage by stage against run 49; the
       routed setup repair's buffering step found as the source of 3.2's extra cells; sizing
       alone taken (43,384 function cells, sign-off's setup +0.943 ns at 90 MHz in a partial run)
     - +0.801 / 0 at 90 MHz, sizing alone
     - +0.164
     - not counted
     - not run
     - 44,176 placed (43,384 function cells), final
     - 521,819
     - ``run50_cell_count.rst``
   * - 51
     - 7aec43c, release 3.3 (record in 4ae0999)
     - clean-clone ``make signoff`` with --record, configurations one at a time: both grades
       SIGNOFF PASS (30 and 29 checks), 20 of 22 own steps (clock targets on sign-off's
       extraction and the clock switch check with routed delays, listed in ``signoff/pending``);
       the floorplan check passes
     - +0.943 / 0 sign-off at 90 MHz, +3.098 at 75 MHz
     - +0.158 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 44,176 placed (43,384 function cells)
     - 521,819
     - ``run51_record33.rst``
   * - 52
     - 4ae0999, release 3.3
     - clean-clone ``make signoff`` with --release, configurations one at a time: both grades
       SIGNOFF PASS under the release bars (31 and 30 checks, record included), 20 of 22 own steps
       (the two misses of run 51); every figure equal to run 51's
     - +0.943 / 0 sign-off at 90 MHz, +3.098 at 75 MHz
     - +0.158 sign-off
     - not counted
     - 0 (KLayout, density rules included)
     - 44,176 placed (43,384 function cells)
     - 521,819
     - ``run52_release33.rst``
