Run 49: the sign-off record of release 3.2
==========================================

A clean clone of 641e54c under ``/work``, with ``build/`` linked to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CONFIG_JOBS=1 SIGNOFF_RUN_JOBS=14

from synthesis to the hand-off views, the proof of the routed netlist, both configurations one
after the other, and the own steps, in 85 min. The final DEF repeats run 48's last trial (MD5
83c5d5fe...). The run wrote ``runs/signoff.csv``, committed as release 3.2 (634eb0d).

.. code-block:: text

   PASS  faults       17 of 17 items passed, 288 s
   SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL check-floorplan 1 s
   FAIL check-clocks 18 s
   FAIL test-clock-switch-sdf 200 s
   19 passed, 3 failed

The three own failures are listed in ``signoff/pending``:

.. code-block:: text

   FAIL placed_cells 44980 32300..43700
   FAIL core_clk_fast_ss_100C_1v60_skew_ns 0.506 0.50 estimate      (sign-off's extraction)
   CLOCK SWITCH CHECK FAIL: 10356 core_clk phases under 5.5545 ns, shortest 5.499 ns   (ss, 90 MHz)

The clock switch miss is the check's restored limit against the routed mux (run 48). The skew on
sign-off's extraction came down from 3.1's 0.537 ns but stays over the project's 0.50 ns. The cell
count is new: 42,329 cells before the routed ECO, whose setup repair to +0.9 ns inserted 1,567
buffers and whose hold repair 1,290, against 43,645 function cells in release 3.1. It was found
only in this run, because the CI's floorplan check reads the placed design, and a new layout and
sign-off did not fit in the time left.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.2 (run 49)
     - release 3.1 (runs 45 and 46)
   * - setup at ss, fast mode, 90 / 75 MHz
     - +1.072 / +3.175 ns
     - +1.040 / +3.195 ns
   * - setup at ss, slow / shift mode, 90 MHz
     - +3.175 / +1.284 ns
     - +3.919 / +1.695 ns
   * - hold, worst corner
     - +0.155 ns
     - +0.126 ns
   * - logic power / total on the workload, 90 MHz
     - 66.46 / 143.26 mW
     - 65.57 / 142.36 mW
   * - logic power / total on the workload, 75 MHz
     - 55.79 / 119.80 mW
     - 54.92 / 118.93 mW
   * - static IR drop, 90 / 75 MHz
     - 0.403% / 0.337%
     - 0.392% / 0.327%
   * - core_clk skew, flow's / sign-off's extraction
     - 0.441 / 0.506 ns
     - 0.488 / 0.537 ns
   * - core_clk insertion at ss, fast / slow, flow's extraction
     - 3.569 / 3.596 ns
     - 3.617 / 3.675 ns
   * - fence registers after clk1, worst; half-cycle read estimate, worst
     - +0.216 ns; +1.429 ns
     - +0.239 ns; +1.388 ns
   * - gate enables setup / hold, worst; reset assertion to outputs / registers
     - +2.456 / +0.706 ns; +3.592 / +1.637 ns
     - +2.706 / +0.708 ns; not checked
   * - placed cells / cell area
     - 45,772 / 532,326 um2
     - 44,437 / 519,612 um2
   * - coverage lines / branches; mutants all / control
     - 98.68% / 96.87%; 27 of 30, 17 of 20
     - 98.66% / 97.12%; 27 of 30, 17 of 20

The mutant survivors are run 37's list (a slot flag compare, a macro's ``clk0`` inverted, two
divider constants, two flops without reset), each traced there. What was not run: sign-off under
the release bars, and the drop with the feed at every met5 pin shape.
