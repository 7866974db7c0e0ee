Run 45: record run of release 3.1
=================================

Run 45 was ``make signoff SIGNOFF_FLAGS=--record`` at e165fc4 in the mainline build, on the layout
built with the kit's via resistances in the flow's extraction (final DEF MD5 29af967e...), 44.9
minutes with both configurations side by side. It wrote ``runs/signoff.csv`` for both grades,
which 5412c00 committed. 16 of its 19 own steps passed::

    los_engine_90mhz: SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
    los_engine: SIGNOFF FAIL los_engine (not signed off): 28 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults, record
    FAIL signoff-run, FAIL check-clocks, FAIL test-clock-switch-sdf
    16 passed, 3 failed

The three misses and what followed:

- The 75 MHz configuration's routing check ended with ``openroad exited with -9``: the kernel
  killed a 10.7 GB router session for want of memory, while the 90 MHz configuration's routing
  check (four sessions of about 10 GB) ran beside it. The same check passed at 90 MHz on the same
  layout. ``SIGNOFF_CONFIG_JOBS`` (5412c00) lets a run judge the configurations one at a time, and
  the release run does.
- ``make check-clocks`` on sign-off's own extraction: core_clk skew 0.537 ns in both modes against
  the project's 0.50 ns, and the slow mode's insertion 3.711 ns. The flow's extraction, which now
  has the kit's via resistances, gives 0.488 ns and 3.675 ns, so the two extractors still differ
  by up to 0.05 ns on the clock branches. The miss stands in ``signoff/pending``.
- The timed clock switch check at ff failed on 162 width checks in the first 1.6 ns of the
  simulation, on clock gates, flops and macros (``events at 653 and 832, limit 181``): the fast
  frame clock started high at time zero while the reset was still clearing the leg enables from
  unknown, and that unknown pulse reached the gates 0.18 ns wide. The check now starts the clock
  low for 2.9 ns (9ae87a0), and then passed at ff and ss at both fast periods and on the RTL.

Figures of the record, equal in both configurations where the layout sets them: setup +1.040 ns
at 90 MHz and +3.195 ns at 75 MHz, hold +0.126 ns, logic power 65.57 and 54.92 mW, total power
142.36 and 118.93 mW, drop 0.392% and 0.327%, 44,437 placed cells and 519,612 um2, mutants 27 of 30
and 17 of 20, coverage 98.66% and 97.12%. Own checks: core_clk skew 0.488 ns and insertion 3.617 /
3.675 ns at ss on the flow's extraction, fences +0.239 to +0.389 ns after their ``clk1``, worst
read +1.388 ns (lane 3's reference macro), gate enables at least +2.706 ns setup and +0.708 ns
hold, spares 792 (1.81%) within 194.0 um.
