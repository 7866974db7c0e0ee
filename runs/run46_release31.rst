Run 46: release run of release 3.1
==================================

Run 46 signed off release 3.1, commit 9ae87a0. A clean clone under ``/work``, beside the locked
limits, in an empty build folder, ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIG_JOBS=1 SIGNOFF_RUN_JOBS=14

in one piece, 70.0 minutes, with the two configurations judged one after the other (run 45 had
lost a routing check to memory with both side by side). The layout came out as run 45 built it:
final DEF MD5 29af967e..., ``los_engine.v`` 548f7a29..., ``los_engine.lef`` 726113e7.... The
summary::

    los_engine_90mhz: SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels
    los_engine: SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       17 of 17 items passed
    FAIL check-clocks 19 s
    18 passed, 1 failed

Both grades passed every check of the sign-off command under the release bars, the record check
held every figure to run 45's, and the faults check saw each of the 17 faults caught, the two new
ones among them (``clock_skew_gate_tightened``, ``fence_clock_margin_raised``). The 90 MHz goals
include the new setup goal (+1.040 ns against +0.785 ns).

The one own step that failed is the listed miss of ``signoff/pending``, the clock targets on
sign-off's own extraction::

    PASS core_clk_fast_ss_100C_1v60_insertion_ns 3.647 3.8
    FAIL core_clk_fast_ss_100C_1v60_skew_ns 0.537 0.50 estimate
    PASS core_clk_slow_ss_100C_1v60_insertion_ns 3.711 3.8
    FAIL core_clk_slow_ss_100C_1v60_skew_ns 0.537 0.50 estimate

On the flow's extraction, which the final stage's gate reads, the skew is 0.488 ns and the
insertion 3.617 / 3.675 ns, and the clock targets at ss, tt and ff all passed. Every other own
step passed: fences +0.239 ns or more after their ``clk1``, worst read +1.388 ns, gate enables at
least +2.706 ns of setup and +0.708 ns of hold, spares, floorplan, abstract, scan shift and the
four-state checks with and without routed delays, the clock switch checks, the routed netlist's
equivalence with the RTL.

Every sign-off figure equals run 45's: setup +1.040 / +3.195 ns, hold +0.126 ns, logic power
65.57 / 54.92 mW, power 142.36 / 118.93 mW, drop 0.392% / 0.327%, 44,437 placed cells, 519,612
um2, mutants 27 of 30 and 17 of 20, coverage 98.66% and 97.12%. The sign-off's DRC took 28 and 26
minutes of the 57 minutes of the two configurations.
