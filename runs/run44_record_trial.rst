Run 44: first record run of release 3.1, skew over the gate on sign-off's wires
================================================================================

Run 44 was ``make signoff SIGNOFF_FLAGS=--record`` on run 43's last layout (commit 7427a30 with the
documents of 2dfe0b3, final DEF MD5 8570c63f...), in the mainline build, 49.0 minutes. Both
configurations passed and wrote their records, and 18 of the 19 own steps passed::

    los_engine_90mhz: SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
    los_engine: SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        5 of 5 items passed
    PASS  faults       17 of 17 items passed
    FAIL check-clocks 22 s
    18 passed, 1 failed

The failing step is the one that reads the clock targets on sign-off's own extraction, which this
release added (review row 73)::

    note core_clk from fr_fast_clk: 8909 pins (16 SRAM), latest 3.643 ns at u_slot_pipeline.lane[1].bank_ref.wr_sum[9]$_DFFE_PP0P_/CLK, earliest 3.102 ns at u_slot_pipeline.lane[2].bank_tgt.memory.macro/clk1
    FAIL core_clk_fast_ss_100C_1v60_skew_ns 0.541 0.50 estimate
    PASS core_clk_slow_ss_100C_1v60_insertion_ns 3.708 3.8
    FAIL core_clk_slow_ss_100C_1v60_skew_ns 0.541 0.50 estimate

On the flow's extraction the same layout had 0.474 ns and 3.669 ns. Cause: sign-off's extraction
sets the cut resistance of every via layer to the kit's figures (9.3 ohm for ``mcon``, 4.5 for
``via``, 3.41 for ``via2`` and ``via3``, 0.38 for ``via4``), which the technology LEF does not
give, and the flow extracted without them. The clock branches with many vias between met1 and
met4 then read up to 0.07 ns earlier in the flow, lane 1's reference fence among them, so the
balance left it later than its window allowed. The slow mode's insertion on sign-off's wires was
also 8 ps over the flow's 3.70 ns gate, though within the specification's 3.8 ns.

Fix (e165fc4): the flow sets the kit's via resistances before each extraction, in the layout
stages and for the hand-off SPEF. The layout was built again from the routed ECO on. Two more
faults of the balance showed on the way and were mended in the same commit: a round whose only
change was an undone buffer left that buffer's input net unrouted (the extraction stopped on an
open net), and a branch whose move overshot was held for good where a smaller move would have
fitted. Run 45 is the record run of the new layout.

Other figures of run 44, which the new layout replaces: setup +1.040 ns at 90 MHz and +3.195 ns
at 75 MHz, hold +0.122 ns, logic power 65.53 and 54.89 mW, drop 0.391% and 0.327%, cell area
519,373 um2. The last three own steps (the timed simulations and the exception counts) ran while
the next layout run had started in the same build; that run wrote only the stages up to the
routed ECO before they ended, and no file that those steps read.
