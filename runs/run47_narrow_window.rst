Run 47: a narrower balance window, a trial on release 3.1
=========================================================

Release 3.1's skew is 0.488 ns on the flow's extraction and 0.537 ns on sign-off's own (run 46).
The trial asks whether a balance window narrowed by the extractors' difference closes the second
figure. A scratch clone of 323c347 with one setting changed (``clock_balance_window`` from 0.45 to
0.40 ns) was built from synthesis to the final stage at 8 threads. Nothing else changed.

The final stage's clock gate stopped it::

    PASS core_clk_fast_ss_100C_1v60_skew_ns 0.500 0.50 estimate
    FAIL core_clk_slow_ss_100C_1v60_insertion_ns 3.701 3.70
    PASS core_clk_slow_ss_100C_1v60_skew_ns 0.500 0.50 estimate

.. list-table::
   :header-rows: 1

   * - figure at ss, flow's extraction
     - release 3.1 (window 0.45 ns)
     - window 0.40 ns
   * - core_clk skew, fast / slow mode
     - 0.488 / 0.488 ns
     - 0.500 / 0.500 ns
   * - core_clk insertion, fast / slow mode
     - 3.617 / 3.675 ns
     - 3.643 / 3.701 ns
   * - branches and gates left early for want of room
     - 1
     - 5 (three gate branches, two read clocks)

The narrower window left more branches early, not fewer. The moves rise by 0.12 to 0.34 ns, and a
branch just below the window's start has only the window's width of room under the latest, so
the smaller the window the more branches find no move that fits; the read clocks are also bound
to 0.2 ns ahead of their fences. What limits the skew is the size of the moves, not the window.
A finer move (a tap buffer of a size between ``clkbuf_8`` and ``clkbuf_16``, which the kit does
not have, or a buffer placed by its rise rather than beside its driver) would be the next step.
The trial is not taken, and release 3.1 stands.
