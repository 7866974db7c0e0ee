Run 28: release 2.1 recorded at both grades
===========================================

``make signoff SIGNOFF_FLAGS=--record`` at acab430 in the development build: the 2.1 layout built
from the sources (the read-side fences, the capture registers under their pins, the fences
stitched as stretches of the chains, slew repair on the global routes with the reset trees held,
910 spare cells), the views, the routed proof, both grades' whole sign-off side by side on 7
threads each, and every own check. 14 of 15 steps passed; the sign-off run failed in the 90 MHz
configuration's faults check::

    SIGNOFF FAIL los_engine_90mhz (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    ERROR faults       11 of 12 items passed, 150 s
        error chain_clock_late_sdf: the command fails without the fault: make[2]: *** [Makefile:388: test-scan-shift-sdf] Error 1

On the clean copy the timed scan shift at ss reported two timing checks::

    warning: timing check $removal failed in scan_shift_tb.dut.u_clock_reset.u_clock_mux.fast_enable_q$_DFF_NN0_ at tick 667 (events at 667 and 0, limit 1105)
    warning: timing check $removal failed in scan_shift_tb.dut.u_clock_reset.u_clock_mux.slow_enable_q$_DFF_NN0_ at tick 667 (events at 667 and 0, limit 1107)

The shift bench tied both resets high from time zero, so the leg enables saw a reset release at
0 ns and their held clocks' first values arriving 0.67 ns later, inside the removal window. On
release 2.0's layout those values arrived later and the check stayed quiet. Fix: the bench holds
both resets low for half a scan period and releases them before the first scan_clk edge. The
test then passed at ss, tt and ff, failed on its fault (``SCAN SHIFT FAIL: 1 chains wrong``), and
``signoff run signoff/los_engine_90mhz.toml --only faults`` passed 12 of 12. Every other check
of both configurations passed, and both records were written (``runs/signoff.csv``).

Sign-off figures, release 2.0 (run 24) against 2.1, at ss with 5% OCV:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - setup, fast mode at 90 MHz, worst path
     - +0.914 ns, gate unit ``pulse[1].sample_q[6]`` to ``high0[17]``
     - +0.785 ns, slot mapper ``delay_slot1[28]`` to the arbiter's ``access_tag[0]``
   * - setup, slow mode, worst path
     - +3.942 ns, the fast leg's synchronizer to ``fast_enable_q``
     - +3.950 ns, the same path
   * - setup, shift mode, worst path
     - +1.755 ns, ``core_rst_n`` to reference lane 2's ``wr_points[5]``
     - +1.947 ns, ``core_rst_n`` to reference lane 2's ``wr_row[6]``
   * - setup, fast mode at 75 MHz, worst path
     - +2.910 ns, reference lane 3's half-cycle read to ``read_data[25]``
     - +2.940 ns, slot mapper to the arbiter (the read is no longer the worst)
   * - hold, worst corner
     - +0.140 ns
     - +0.116 ns, reference lane 1's ``wr_row[8]`` to ``read_data[0]`` at ff
   * - power, 90 / 75 MHz
     - 158.3 / 132.2 mW
     - 161.4 / 134.8 mW (clock network 28.7 mW at 90 MHz)
   * - IR drop, 90 / 75 MHz
     - 0.05% / 0.04%
     - 0.05% / 0.04%
   * - cell area, wire length
     - 509,291 um2, 3.29 m
     - 518,500 um2 with 8,621 um2 of spares, 3.71 m
   * - mutants, all / control
     - 26 of 30 (release bars), 17 of 20
     - 27 of 30, 17 of 20 at both grades

Own checks and the flow's figures, release 2.0 against 2.1:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - worst capture register from its pin
     - 1,954.5 um
     - 19.5 um
   * - half-cycle read with 3.0 ns to data, worst macro (estimate)
     - -0.893 ns
     - +1.132 ns, reference lane 3 (the others +1.28 to +1.60 ns)
   * - A stage, stage M, write port, write stream, read-back (grade timing report, fast mode)
     - +6.625, +0.700, +6.022, +7.668, +5.496 ns
     - +6.816, +0.794, +6.330, +6.805, +4.220 ns
   * - core_clk insertion at ss, fast / slow, skew
     - 3.571 / 3.632 ns, 0.488 ns
     - 3.473 / 3.543 ns, 0.457 ns
   * - placed / final function cells
     - 40,982 / 42,560
     - 41,303 / 43,071, and 910 spare cells
   * - slew buffers, antenna diodes (final)
     - 2,096, 109
     - 2,536, 418
   * - scan wire from flop to flop, links over 500 um
     - 585 mm, 48
     - 518 mm, 87 (887 mm and 422 in the reviewed layout, before the fences ran as stretches)
   * - spare cells, clusters, worst cell to cluster
     - none
     - 910, 130, 190.8 um
   * - macro channels, least / east edge
     - 55.00 / 54.88 um
     - 55.00 / 55.34 um
   * - clock switch, shortest phase with routed delays at ss, tt, ff (90 MHz)
     - 5.522, 5.515, 5.522 ns
     - 5.513, 5.509, 5.523 ns
   * - scan shift and reset check with routed delays at ss, tt, ff
     - not run
     - pass, 0 timing or annotation faults

Stage M keeps its slack and the half-cycle read gains 2.0 ns in the estimate. The A-stage inputs,
now the paths from ``a_row`` across the die to the read address pins, keep +6.8 ns, and the
read-back to the window dump loses 1.3 ns and keeps +4.2 ns. The worst fast-mode path moved into
the slot mapper and arbiter, as spread among units as in release 2.0.

The final DEF is MD5 62cbbd3fc2d0b8a28dcb40ae6d267aa6. Global routing left 292 edges over capacity
before the slew repair on the routes, and detailed routing ended with no violation. The routed
proof compared 507 of 507 points. The exception counts give 10,316 endpoints.
