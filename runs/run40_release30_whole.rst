Run 40: release 3.0 signed off in one piece
===========================================

Run 39 signed off release 3.0 (cdd781c) at both grades, but the 90 MHz configuration passed only
in a second run after its fault copies had filled the disk. Run 40 repeats the whole release run
in one piece: a new clean clone of commit cdd781c, an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` with 95 GB free on the disk and no other run on the
machine during its sign-off step. It took 57.1 min (8 layout threads, both grades' configurations
side by side on 7 threads each).

The final DEF has the MD5 5ce693004bbf98983cc7fa7a9050baac, the same as run 39's, and both
configurations passed under the release bars, their record checks against run 38's rows
included::

    SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  faults       15 of 15 items passed, 220 s
    PASS  record       17 of 17 items passed, 0 s

Every own check of the same make run passed::

    PASS views 196 s
    PASS equivalence-routed 27 s
    PASS signoff-run 2267 s
    PASS check-power-sources 3 s
    PASS check-abstract 1 s
    PASS check-floorplan 2 s
    PASS check-spares 8 s
    PASS check-read-margin 5 s
    PASS check-gate-enables 14 s
    PASS check-clocks 20 s
    PASS test-scan-shift 2 s
    PASS test-x-after-reset 1 s
    PASS test-enables-known 3 s
    PASS signoff-clock-switch 462 s
    PASS test-clock-switch-sdf 205 s
    PASS test-scan-shift-sdf 114 s
    PASS test-x-after-reset-sdf 87 s
    PASS exception-counts 9 s
    18 passed, 0 failed

Each of the 119 figures of both sign-off reports equals run 39's but the simulation time, so the
table of run 39's record stands for this run too (logic power 64.56 and 54.08 mW, setup +0.542
and +2.697 ns, hold +0.144 ns, drop 0.386% and 0.3225% with the strap-end feed). Excerpts of the
own checks::

    PASS core_clk_fast_ss_100C_1v60_insertion_ns 3.546 3.8
    PASS core_clk_fast_ss_100C_1v60_skew_ns 0.674 0.7
    PASS sys_clk_fast_ss_100C_1v60_insertion_ns 2.573 3.0
    PASS read margin u_slot_pipeline.lane[2].bank_tgt.memory.macro: 1.070 ns >= 1.0 ns, estimate
    PASS gate enables shift ss setup 2.855 ns >= 0
    PASS gate enables fast ff hold 0.639 ns >= 0
    function cells: 42473, spare cells 1.86% and spare gates 1.55% of them

Before the run, old release worktrees and scratch builds (about 46 GB) were deleted, so the disk
had room for both configurations' fault copies. Nothing failed or was left out.

Drop fed at every pin shape
---------------------------

Run 40's database also gave release 3.0's drop with each rail fed at every met5 pin shape, the feed
of the figures before 3.0, beside the strap-end feed that the configurations name. Copies of both
configurations without the included sources file ran the power and ir checks alone
(``--only power,ir``) in the release clone::

    PASS  ir           2 of 2 items passed, 352 s
          note: static, with ideal supplies: VGND over its 77 pin shapes on met5; VPWR over its 77 pin shapes on met5
    figures: power_mw=141.35

.. list-table::
   :header-rows: 1

   * - grade
     - power (mW)
     - fed at every met5 pin shape
     - fed at both ends of each met5 strap
   * - 90 MHz
     - 141.35
     - 0.047% (0.851 mV)
     - 0.386% (6.95 mV)
   * - 75 MHz
     - 118.09
     - 0.039% (0.709 mV)
     - 0.323% (5.81 mV)

Fed at every pin shape, the worst drop equals release 2.2's in run 32 to the microvolt at both
grades, although 2.2 drew 20 mW more.
