Run 26: read-side fences under the macros
=========================================

Three layout runs in a scratch build (``FLOW_DIR=build/exp1``) on release 2.0's RTL at 90 MHz,
each from the floorplan on, to place every bank's read side beside its macro (Microarchitecture,
Bank logic beside its macro). Figures are from the flow's own reports and from the grade timing
report (``flow/grade_timing.tcl``) on the final database with the flow's slow parasitics, at ss
in the fast mode with the constraints' derates (5% on cells, 10% more on the macros), against the
same report on release 2.0's final
database rebuilt in the development build. They are not sign-off figures.

26a: fences, capture registers left to the placer
-------------------------------------------------

Each bank's R, M and W registers and their data cones (444 to 482 cells, 42 to 46% of the fence
at synthesis) went into an exclusive fence of 12 rows under the macro's data-out pins. The
placer kept them in the fences, but pulled some ``read_data`` bits along the fence toward the
window read-back in the west::

    u_slot_pipeline.lane\[1\].bank_ref read_data bit 11 161.4 um from its pin
    worst capture register u_slot_pipeline.lane\[2\].bank_ref bit 20, 180.5 um, 256 registers measured
    FAIL read_capture_um 180.5 <=50.0

Fix: after global placement the placement script moves each ``read_data`` bit under its pin, even
bits in the fence's top row and odd bits in the next, and legalization follows.

26b: capture registers under their pins
---------------------------------------

The worst capture register came to 19.4 um from its pin. The clock insertion gate then failed::

    note core_clk from fr_fast_clk: 8909 pins (16 SRAM), latest 3.774 ns at u_config_shadow.pend_weight_tgt[10]$_DFFE_PP0P_/CLK
    FAIL core_clk_fast_ss_100C_1v60_insertion_ns 3.774 3.70

The tree's central tap sits at the centre of the registers, and with 1,100 registers in the
fences it moved from (911, 1089) to (1554, 928), 640 um east of the west logic, whose branches
then set the insertion (placement estimate 3.407 ns against 3.155). Fix: the tap is computed
from the registers outside the fences, as it leaves out the macros' clock pins. The fence
registers still join the tree's register groups by place.

26c: tap from the registers outside the fences
----------------------------------------------

The tap came back to (983, 1039), and the insertion to 3.509 ns (fast) and 3.567 ns (slow) at ss,
under release 2.0's 3.571 and 3.632 ns. This run also had the first version of the spare cells
(1,644 of them, more than planned), so its cell counts are not those of the release.

.. list-table::
   :header-rows: 1

   * - figure, ss, fast mode, 90 MHz
     - release 2.0
     - run 26c
   * - worst capture register from its pin
     - 1,954.5 um
     - 24.2 um
   * - worst half-cycle read, macro's view (0.38 to 0.53 ns to data)
     - +1.962 ns
     - +4.037 ns
   * - worst half-cycle read with 3.0 ns to data, estimate
     - -0.893 ns
     - +1.175 ns
   * - A-stage registers to the macro and to R
     - +6.625 ns
     - +4.676 ns
   * - stage M into the write registers
     - +0.700 ns
     - +0.796 ns
   * - W-stage registers to the write port
     - +6.022 ns
     - +6.081 ns
   * - W-stage registers to the write stream's consumers
     - +7.668 ns
     - +6.255 ns
   * - capture registers to the window dump
     - +5.496 ns
     - +3.595 ns
   * - worst setup, whole design (flow parasitics, no derate)
     - +0.608 ns
     - +0.298 ns
   * - core_clk insertion, fast / slow
     - 3.571 / 3.632 ns
     - 3.509 / 3.567 ns

The move gains 2.07 ns on the half-cycle read with the view's figure and 2.07 ns with the
estimate, and 0.10 ns on stage M, whose inputs are now all in the fence. The A-stage inputs lose
1.95 ns, since ``a_row`` now reaches the macro and stage R across the die, and the read-back and
write stream lose 1.9 and 1.4 ns; each keeps more than 3.5 ns. In the worst 25 core_clk paths of
run 26c the bank stages do not appear; the worst is the slot mapper's ``cross0`` (+0.30 ns), as
spread among units as in release 2.0. The crossing nets cost buffers: the final netlist has 2,946
slew buffers against 2,096 in release 2.0 and 526 antenna diodes against 109 (run 26b), with the
most on ``wr_sum``, ``read_data``, ``a_row`` and ``wr_points``.

Global routing left 257 edges over capacity (release 2.0's development build: 170), and detailed
routing ended with no violation.

Not run on these scratch layouts: sign-off, the views and every own check other than the
floorplan check and the insertion gate.
