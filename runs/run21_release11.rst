Run 21: release 1.1
===================

One ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean checkout of commit c28c077, in an
empty build folder of its own, on 8 threads. It built release 1.0 from the sources, ran its whole
sign-off and own checks, then built the ECO from the release's final database and ran the ECO
configuration's whole sign-off under the release bars and its own checks. It passed every step in
1 h 10 min (wall clock; peak memory 11.7 GB). Commit c28c077 is release 1.1.

Both final DEFs repeat the development builds' exactly, so the figures of run 20 stand for the
ECO layout:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF MD5
   * - release 1.0 (``build/flow/final/los_engine.def``)
     - 1b7c135e1be64b4c2143b2ba60c570bc, as in run 19
   * - release 1.1, the ECO (``build/eco1/flow/final/los_engine.def``)
     - fc081574aebb4a25089af5cceeb139e4, as in run 20

The two abstracts (``build/flow/views/los_engine.lef`` and ``build/eco1/flow/views/los_engine.lef``)
are identical (cmp) in this build too.

Release 1.0 in the same run
---------------------------

The release configuration's whole sign-off, without extra options, compared its figures with the
record and passed::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 65 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS los_engine: 31 passed; not applicable: frozen, rebuilt, levels

Its own checks passed as in run 19: routed equivalence 507 of 507 points, floorplan and scan
(chains 1,155 to 1,156), clock targets at ss, tt and ff in both modes (insertion at ss 3.523 and
3.581 ns), scan shift (2,328 cycles), the four-state reset check, and both clock switch checks
(shortest phase 6.667 ns on the zero-delay netlist, 6.642 ns at ss and 6.636 ns at ff with routed
delays).

Release 1.1: the ECO's sign-off under the release bars
------------------------------------------------------

``signoff run signoff/los_engine_eco1.toml -j 8 --release``, excerpt::

    PASS  frozen       7 of 7 items passed, 226 s
        note: placement: frozen.except allows 64 changes
        note: clock_tree: frozen.except allows 14 changes
    PASS  slack        69 of 69 items passed, 388 s
        note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  clocks       24 of 24 items passed, 560 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  lvs          10 of 10 items passed, 775 s
    PASS  drc          3 of 3 items passed, 1326 s
        note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 187 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_points_per_cycle=2 synth_cells=35776 die_area_um2=6.4925e+06 core_area_um2=6.2928e+06
      cell_area_um2=5.0595e+05 wire_length_um=3.2914e+06 power_mw=131.99 period_ns=13.333 setup_slack_ns=0.66513
      hold_slack_ns=0.13793 timed_endpoints=70260 exceptions=22 excepted_endpoints=10358 max_delays_ns=13.333
    SIGNOFF PASS los_engine_eco1: 32 passed; not applicable: rebuilt, levels

Every other group (lock, design, size, structure, equiv, bench, crossings, antenna, grid,
placement, power, coverage, macros, parasitics, electrical, corners, ir, rtl, routing, gatesim,
constrained, sdc, exceptions) passed too; nothing was open. The mutant check's six survivors are
those of release 1.0.

The ECO's own checks:

::

    PASS equivalence: build/eco1/flow/final/los_engine.v against the RTL   (507 of 507 points, 0 open)
    PASS scan_chains 8_traced_1155,1156,1164,1160,1158,1156,1156,1156 8_complete
    PASS scan_chain_balance 0.008 <=0.10
    floorplan check: all passed
    PASS core_clk_fast_ss_100C_1v60_insertion_ns 3.532 3.8      (flow gate 3.70 passed at the views step)
    PASS core_clk_slow_ss_100C_1v60_insertion_ns 3.590 3.8
    PASS core_clk_slow_ss_100C_1v60_skew_ns 0.462 0.7
    PASS sys_clk_slow_ss_100C_1v60_insertion_ns 2.281 3.0
    SCAN SHIFT PASS: 8 chains, 2344 cycles
    X AFTER RESET PASS: 22 result words, no unknown control output
    clock switch check: 40 switches, shortest core_clk phase 6.667 ns, limit 6.6655 ns
    clock switch check: 40 switches, shortest core_clk phase 6.642 ns, limit 6.6410 ns   (ss, routed delays)
    clock switch check: 40 switches, shortest core_clk phase 6.636 ns, limit 6.6350 ns   (ff, routed delays)
    PASS eco1-signoff 2227 s

The floorplan check prints the macro edge channel as ``54.88 >=55.0``: the check allows up to half
a micron under the 55 um setting, since channels are set on the site grid, but prints the setting
as the bound. The architecture asks for channels of about 55 um.

Density rules, run apart
------------------------

The kit's density deck is not part of either configuration (the sign-off command leaves it out
unless ``[decks] density`` is set). It was run apart on the development build's two layouts,
whose final DEFs have the MD5 sums above, with the drc check alone and density set, from a
configuration file kept in the build folder (not committed) that includes the release or the
ECO configuration::

    signoff run build/density_rel10.toml --only drc -j 4 --out build/signoff/density_rel10
    PASS  drc          3 of 3 items passed, 1280 s
        note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    SIGNOFF PARTIAL los_engine (not signed off): 1 passed; ...

    signoff run build/density_eco1.toml --only drc -j 4 --out build/signoff/density_eco1
    PASS  drc          3 of 3 items passed, 1151 s
        note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows
    SIGNOFF PARTIAL los_engine_eco1 (not signed off): 1 passed; ...

So both layouts keep under the deck's upper bounds; no minimum density or windowed density was
checked, since the deck has none; the block has filler cells but no metal fill.
