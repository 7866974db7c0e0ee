Run 52: release 3.3 under the release bars
==========================================

A clean clone of 4ae0999 (release 3.3, which holds run 51's record) under ``/work``, with
``build/`` linked to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_CONFIG_JOBS=1 SIGNOFF_RUN_JOBS=14

in 81 min. Both configurations passed under the release bars, the record check included:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS los_engine_90mhz: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL check-clocks 23 s
   FAIL test-clock-switch-sdf 213 s
   20 passed, 2 failed

The final DEF is run 51's (MD5 85a817c8...). Of the 119 sign-off figures of each configuration,
every one equals run 51's but the RTL simulation's time, and every line of the own steps equals
run 51's but the paths of its logs. The two own failures are the misses listed in
``signoff/pending`` (core_clk skew 0.505 ns on sign-off's extraction, shortest core_clk phase
5.500 ns with the hand-off delays at ss). What was not run: ``make release-signoff RELEASE=3.3``,
which rebuilds the same commit in a worktree, and the drop with the feed at every met5 pin shape.
