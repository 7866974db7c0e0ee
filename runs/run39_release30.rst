Run 39: release 3.0
===================

One ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of commit cdd781c, in an empty
build folder of its own, on 8 layout threads and both grades' configurations side by side on 7
threads each. Its final DEF (MD5 5ce693004bbf98983cc7fa7a9050baac) is the one the trial of the read
clock window made from the same scripts, so the pictures and the fence figures stand for it.

The 75 MHz configuration passed under the release bars, its record check against run 38's rows
included::

    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

At 90 MHz every check passed but faults, whose copies of the project filled the disk::

    FAIL  faults       7 of 15 items passed, 184 s
          error mirror_restart_not_reset: the project could not be copied: [Errno 28] No space left on device: ...
    SIGNOFF FAIL los_engine_90mhz (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Old build folders of earlier releases and scratch trials (about 45 GB) were deleted, and the 90
MHz configuration ran again alone with ``--release`` on the same clone and build::

    PASS  faults       15 of 15 items passed, 224 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels

So both grades of commit cdd781c passed sign-off under the release bars, the 90 MHz one in a
second run of its configuration (34 min) after the first failed for disk space alone.

The own checks of the same make run, after the sign-off step::

    PASS views 178 s
    PASS equivalence-routed 22 s
    FAIL signoff-run 2147 s
    PASS check-power-sources 3 s
    PASS check-abstract 0 s
    PASS check-floorplan 2 s
    PASS check-spares 7 s
    PASS check-read-margin 4 s
    PASS check-gate-enables 14 s
    PASS check-clocks 18 s
    PASS test-scan-shift 1 s
    PASS test-x-after-reset 1 s
    PASS test-enables-known 2 s
    PASS signoff-clock-switch 476 s
    PASS test-clock-switch-sdf 209 s
    PASS test-scan-shift-sdf 133 s
    PASS test-x-after-reset-sdf 93 s
    PASS exception-counts 9 s

``signoff-run`` is the step of both configurations, failed by the 90 MHz faults above. Excerpts::

    PASS core_clk_fast_ss_100C_1v60_insertion_ns 3.546 3.8
    PASS core_clk_fast_ss_100C_1v60_skew_ns 0.674 0.7
    PASS read margin u_slot_pipeline.lane[2].bank_tgt.memory.macro: 1.070 ns >= 1.0 ns, estimate
    PASS gate enables shift ss setup 2.855 ns >= 0
    PASS gate enables fast ff hold 0.639 ns >= 0
    function cells: 42473, spare cells 1.86% and spare gates 1.55% of them

Figures at both grades (sign-off reports; 90 MHz from the rerun):

.. list-table::
   :header-rows: 1

   * - figure
     - 90 MHz
     - 75 MHz
   * - logic power, ``power_mw - macro_power_mw`` (goal)
     - 64.56 mW (71.9)
     - 54.08 mW (60.2)
   * - power on the workload
     - 141.35 mW
     - 118.09 mW
   * - worst setup at ss, fast mode
     - +0.542 ns, the same path
     - +2.697 ns, ``lane[1].bank_ref.read_data[0]`` to ``wr_sum[27]``
   * - worst hold
     - +0.144 ns
     - +0.144 ns
   * - static drop, strap-end feed
     - 0.386% (6.95 mV)
     - 0.3225% (5.81 mV)
   * - mutants, locked bench alone
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

The disk filled because scratch builds of earlier trials and release worktrees shared the disk
with this run; a release run needs about 30 GB free for the fault copies beside its own build.
