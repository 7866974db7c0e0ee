Run 19: release 1.0
===================

Two ``make signoff`` runs on the release layout, each from a clean checkout in a build folder of
its own, and a whole sign-off run with ``--record`` between them, on the RTL frozen at a6c1110
with the tree, outline and SRAM limits of runs 13 to 17. Both builds made the same final DEF (the
same MD5 sum, 1b7c135e...) as the development run at a6c1110, so the layout repeats exactly from
the committed files.

First run, commit 626cb54
-------------------------

``make signoff SIGNOFF_FLAGS="--record --release"`` stopped at the sign-off step, because the two
options exclude each other::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks ran and passed but one. The clock switch check with routed delays failed at both
corners before the first switch::

    sky130_fd_sc_hd.v:46859: warning: timing check $removal failed in
      clock_switch_check.dut.u_clock_reset.u_clock_mux.fast_enable_q$_DFF_NN0_ at tick 301295
    CLOCK SWITCH CHECK FAIL: pkt_out_valid unknown at 723.300 ns

The bench releases core_rst_n asynchronously, and on this layout the release reached the leg
enable flop inside its removal window, so the cell model made it unknown. That flop, like its
synchronizer's second stage, is reset straight from the pin while its data input holds the reset
value for two cycles after the release, so the real flop stays at 0 whichever way the release
falls. The check now drops the recovery and removal checks of those four flops and fails unless
it finds exactly eight of them (b5346ba). It passed at ss and ff after that, with the shortest
phase at the mux's own 6.642 and 6.636 ns.

The whole sign-off run was then made alone with ``--record`` on the same build, and gave::

    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 1806 s
    PASS  faults       6 of 6 items passed
    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures are in ``runs/signoff.csv``.

Release run, commit 257ea13
---------------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout rebuilt the layout, the 22 views
and the routed netlist's proof, and ran the whole sign-off under the release bars, which compare
the figures with the record::

    PASS  bench        18 of 18 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1861 s
        note: density was not checked
    PASS  faults       6 of 6 items passed
    PASS  record       16 of 16 items passed
    figures: bench_points_per_cycle=2 synth_cells=35958 die_area_um2=6.4925e+06 core_area_um2=6.2928e+06
      cell_area_um2=5.0283e+05 wire_length_um=3.2525e+06 power_mw=131.67 period_ns=13.333 setup_slack_ns=0.96729
      hold_slack_ns=0.13792 timed_endpoints=70168 exceptions=22 excepted_endpoints=10350 max_delays_ns=13.333
    SIGNOFF PASS los_engine: 31 passed; not applicable: frozen, rebuilt, levels

The own checks of the same run:

::

    PASS equivalence-routed 14 s      points: 507 of 507 compared (35 outputs, 472 macro pins), 0 open
    PASS check-floorplan 2 s
    PASS check-clocks 17 s            clock targets of fast and slow at ss, tt and ff: all passed
    PASS test-scan-shift 1 s          SCAN SHIFT PASS: 8 chains, 2328 cycles
    PASS test-x-after-reset 1 s       X AFTER RESET PASS: 22 result words, no unknown control output
    PASS signoff-clock-switch 494 s   40 switches, shortest core_clk phase 6.667 ns, 12 windows checked
    PASS test-clock-switch-sdf 63 s   ss: shortest phase 6.642 ns, limit 6.6410 ns; ff: 6.636 ns, limit 6.6350 ns
    PASS exception-counts 8 s         total all 10350
    10 passed, 0 failed

The run took 45.7 minutes on 8 threads, of which the whole sign-off took 33 minutes and DRC 14.

Before and after
----------------

Run 12 is the layout signed off at the first freeze; run 19 is the release. Sign-off figures are
from the sign-off command, insertion and skew from the own clock script, slews from the flow's
final report (ss, ff) and the views session (tt).

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 19
   * - setup slack at ss, fast / slow / shift (ns)
     - +1.060 / +4.632 / +2.001
     - +0.967 / +4.656 / +2.568
   * - hold slack, worst corner, fast / slow / shift (ns)
     - +0.142 / +0.142 / +0.146
     - +0.138 / +0.138 / +0.138
   * - core_clk insertion / skew at ss, fast mode (ns)
     - 3.746 / 0.409
     - 3.523 / 0.455
   * - core_clk insertion / skew at ss, slow mode (ns)
     - 3.793 / 0.409
     - 3.581 / 0.455
   * - core_clk insertion / skew at tt, fast / slow (ns)
     - 2.125 / 0.232, slow mode
     - 1.968 / 0.280 and 2.004 / 0.280
   * - core_clk insertion / skew at ff, fast / slow (ns)
     - 1.387 / 0.135, slow mode
     - 1.325 / 0.198 and 1.350 / 0.198
   * - sys_clk insertion / skew at ss (ns)
     - 2.313 / 0.107
     - 2.281 / 0.119
   * - worst slew at SRAM input pins, ss / tt / ff (ns)
     - 1.139 at ss with the 0.5 ns view (not limited then)
     - 0.352 / 0.206 / 0.146
   * - worst slew at SRAM clock pins, ss / tt / ff (ns)
     - not measured
     - 0.084 / 0.054 / 0.041
   * - cells from synthesis
     - 35,478
     - 35,958
   * - standard cells placed / final
     - 39,114 / 40,863
     - 39,879 / 41,566
   * - standard-cell area (um2)
     - 496,700
     - 502,834
   * - utilization (cells, taps, macros over the core)
     - 45.1%
     - 45.2%
   * - power at 75 MHz, workload (mW, estimate)
     - 130.4 (SRAMs 64.0, clock 22.0)
     - 131.7 (SRAMs 64.0, clock 23.2)
   * - IR drop per rail
     - 0.04%
     - 0.04% (0.71 mV)
   * - coverage, lines / branches
     - 98.1% / 96.2%
     - 98.2% / 96.3%
   * - mutants, all / control
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - excepted endpoints / timed endpoints
     - 10,208 / 69,481
     - 10,350 / 70,168

Not run in these runs: the kit's density rules, the typical corner of the timed switch check, and
the scan-shift and reset checks with delays. Power, drop, SRAM slews and the figures that include
an SRAM clock pin rest on the typical-only SRAM model and are estimates.
