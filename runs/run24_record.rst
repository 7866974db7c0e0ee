Run 24: release 2.0 layout, recorded at both grades
===================================================

One ``make signoff SIGNOFF_FLAGS=--record`` in the development build at commit 7c40aee (flow and
constraints as at 6363d28, RTL 1a089a3), on run 23's layout (final DEF MD5 b7a3f6d9...). It built
the views, proved the routed netlist equal to the RTL (507 of 507 points), ran both grades' whole
sign-off side by side on 7 threads each (29 minutes, 31 GB at the peak), wrote both records to
``runs/signoff.csv``, and ran every own check. All 11 steps passed.

Excerpt of the 90 MHz configuration's run (``signoff/los_engine_90mhz.toml``)::

    PASS  slack        69 of 69 items passed, 552 s
        note: paths that touch sky130_sram_2kbyte_1rw1r_32x512_8 are estimates: the timing views are typical only
    PASS  clocks       24 of 24 items passed, 742 s
    PASS  ir           2 of 2 items passed, 778 s
    PASS  lvs          10 of 10 items passed, 913 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1594 s
    PASS  faults       7 of 7 items passed, 150 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=158.32 period_ns=11.111 setup_slack_ns=0.91433 hold_slack_ns=0.13988 timed_endpoints=70246 exceptions=22 excepted_endpoints=10330 max_delays_ns=11.111
    SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, record

The 75 MHz configuration (``signoff/los_engine.toml``) on the same layout::

    figures: ... power_mw=132.25 period_ns=13.333 setup_slack_ns=2.9103 hold_slack_ns=0.13988 timed_endpoints=70246 exceptions=22 excepted_endpoints=10330 max_delays_ns=13.333
    SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The density rules, which the 90 MHz limits ask for, ran inside the drc check and passed. The 75 MHz
limits do not ask for them.

Own checks: the abstract equal to release 1.x's (192 pins, 344 shapes), floorplan and scan
(chains 1,157 to 1,158), clock targets in both modes at ss, tt and ff (insertion at ss 3.571 and
3.632 ns, skew 0.488 ns), scan shift (2,332 cycles), the four-state reset check, the clock switch
check on the zero-delay routed netlist (5.556 and 6.667 ns) and with routed delays at ss, tt and
ff at both fast periods (shortest phase 5.515 ns at tt and 5.522 ns at ss and ff at 90 MHz, 6.626
to 6.633 ns at 75 MHz, 0 timing faults), and the exception counts (10,330 endpoints).

The mutant check at 90 MHz caught 26 of 30 and 17 of 20, one fewer than at 75 MHz. Mutant 23
(``core_ready_q`` stuck at 1) survives at 90 MHz, where the locked bench's reset_both run no
longer meets the window in which it shows, and is caught at 75 MHz. The bench is locked, so the
90 MHz configuration gained an extra bench (``tests/core_ready/core_ready_tb.sv``) that holds
fr_fast_clk through a core reset alone and requires ``pkt_in_ready`` to stay low. It fails on
that mutant, applied by hand to a copy of the RTL (three faults, one a round), and passes on the
RTL. Extra benches do not count at a release.

.. list-table::
   :header-rows: 1

   * - figure (ss, fast mode unless named)
     - release 1.1 at 90 MHz (run 22)
     - release 2.0 at 90 MHz
     - release 2.0 at 75 MHz
   * - setup slack, fast / slow / shift
     - -1.492 / - / +0.343 ns
     - +0.914 / +3.942 / +1.755 ns
     - +2.910 / +4.719 / +3.977 ns
   * - hold slack, worst corner
     - +0.556 (ss only)
     - +0.140 ns (ff, shift)
     - +0.140 ns (ff, shift)
   * - core_clk insertion, fast / slow, skew
     - 3.532 / 3.590, 0.462 ns
     - 3.571 / 3.632, 0.488 ns
     - the same
   * - power on the workload
     - 132.0 mW at 75 MHz
     - 158.3 mW
     - 132.2 mW
   * - static drop per rail
     - 0.04%
     - 0.05% (0.85 mV)
     - 0.04% (0.71 mV)
   * - cells placed / final, cell area
     - - / 42,062, 505,949 um2
     - 40,982 / 42,560, 509,291 um2
     - the same

Not run here: the release bars (``--release``), which compare with this record (run 25).
