Run 51: the sign-off record of release 3.3
==========================================

A clean clone of 7aec43c under ``/work``, with ``build/`` linked to an empty folder, ran::

    make signoff SIGNOFF_FLAGS=--record SIGNOFF_CONFIG_JOBS=1 SIGNOFF_RUN_JOBS=14

from synthesis to the hand-off views, the proof of the routed netlist, both configurations one
after the other, and the own steps, in 72 min. The final DEF repeats run 50's sizing-alone trial
(MD5 85a817c8...). The run wrote ``runs/signoff.csv``, committed as release 3.3 (4ae0999).

.. code-block:: text

   PASS  faults       17 of 17 items passed, 175 s
   SIGNOFF PASS los_engine_90mhz: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS los_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS check-floorplan 2 s
   FAIL check-clocks 19 s
   FAIL test-clock-switch-sdf 181 s
   20 passed, 2 failed

The floorplan check passes::

   PASS placed_cells 43384 32300..43700

The two own failures stay listed in ``signoff/pending``: the clock targets on sign-off's
extraction and the clock switch check with routed delays at ss, 90 MHz (its log's summary line):

.. code-block:: text

   FAIL core_clk_fast_ss_100C_1v60_skew_ns 0.505 0.50 estimate
   CLOCK SWITCH CHECK FAIL: 10356 core_clk phases under 5.5545 ns, shortest 5.500 ns

Placement, clock tree and routing are run 49's, byte for byte up to the routed ECO, whose setup
repair now sizes cells alone (617 resized, no buffer, against 1,567 buffers in run 49). Every
figure below that moved, moved with that repair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.3 (run 51)
     - release 3.2 (run 49)
   * - function cells (project's bound 32,300 to 43,700); placed cells; cell area
     - 43,384; 44,176; 521,819 um2
     - 44,980; 45,772; 532,326 um2
   * - setup at ss, fast mode, 90 / 75 MHz (goal at 90 MHz +0.785 ns)
     - +0.943 / +3.098 ns
     - +1.072 / +3.175 ns
   * - setup at ss, slow / shift mode, 90 MHz; 75 MHz
     - +3.175 / +1.344 ns; +3.175 / +3.566 ns
     - +3.175 / +1.284 ns; +3.175 / +3.506 ns
   * - hold, worst corner
     - +0.158 ns
     - +0.155 ns
   * - logic power / total on the workload, 90 MHz
     - 65.92 / 142.71 mW
     - 66.46 / 143.26 mW
   * - logic power / total on the workload, 75 MHz
     - 55.34 / 119.34 mW
     - 55.79 / 119.80 mW
   * - static IR drop, 90 / 75 MHz
     - 0.401% / 0.335%
     - 0.403% / 0.337%
   * - core_clk skew, flow's / sign-off's extraction
     - 0.437 / 0.505 ns
     - 0.441 / 0.506 ns
   * - core_clk insertion at ss, fast / slow, flow's extraction; sign-off's
     - 3.566 / 3.594 ns; 3.636 / 3.657 ns
     - 3.569 / 3.596 ns; 3.639 / 3.659 ns
   * - sys_clk insertion / skew at ss
     - 2.566 / 0.067 ns
     - 2.566 / 0.068 ns
   * - fence registers after clk1, worst; half-cycle read estimate, worst
     - +0.214 ns; +1.426 ns
     - +0.216 ns; +1.429 ns
   * - gate enables setup / hold, worst; reset assertion to outputs / registers
     - +2.527 / +0.681 ns; +3.591 / +1.640 ns
     - +2.456 / +0.706 ns; +3.592 / +1.637 ns
   * - shortest core_clk phase with the hand-off SDF, ss / tt / ff, 90 MHz; 75 MHz
     - 5.500 / 5.507 / 5.518 ns; 6.611 / 6.618 / 6.629 ns
     - 5.499 / 5.506 / 5.518 ns; 6.610 / 6.617 / 6.629 ns
   * - spare cells, share of the function cells, worst reach
     - 792, 1.83%, 194.0 um
     - 792, 1.76%, 194.0 um
   * - coverage lines / branches; mutants all / control
     - 98.68% / 96.87%; 27 of 30, 17 of 20
     - 98.68% / 96.87%; 27 of 30, 17 of 20

Setup figures are sign-off's worst over setup and recovery checks, as in run 49. The fast mode's
worst at 90 MHz is the recovery check from ``core_rst_n``'s synchronizer to
``lane[2].bank_ref.r_valid``, as in run 49, and lies 0.031 ns under the worst setup check
(+0.974 ns). At 75 MHz the same recovery check is now the worst, where run 49's was a setup check
into ``pkt_out_data[1]``. The fast mode lost 0.130 ns at 90 MHz without run 49's buffering step and
stays 0.158 ns above the goal. The shift mode's worst is the recovery check from ``core_rst_n`` to
``lane[2].bank_ref.wr_sum[24]``, as in run 49. The hand-off views are new (``los_engine.v`` 3de4b11d..., ``los_engine_power.v``
53c5ee72...); the abstract is release 3.2's byte for byte (``los_engine.lef`` 7bf33c72...).

The mutant survivors are run 37's list, as in run 49. What was not run here: sign-off under the
release bars (run 52), and the drop with the feed at every met5 pin shape.
