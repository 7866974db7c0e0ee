Run 36: gate groups with branches of their own
===============================================

Run 35 left release 3.0's first gated layout at a core clock insertion of 3.948 ns at ss, over the
flow gate of 3.70 ns. We first read where the time went, on the tree stage's placement estimate of
trial g, with each sink's driver chain traced back to the clock mux:

.. code-block:: text

   gated 3512 latest 3.473 median 3.105 ; ungated 5888 latest 3.444 median 3.041
     clock_branch_logic_40   clkbuf_16   in 1.590 (slew 0.203) out 2.300 (slew 0.629)  fanout 35
     ...block[12].u_gate.u_icg sdlclkp_4 in 2.344 (slew 0.633) out 3.044 (slew 0.275)  fanout 3

One branch driver at the central tap carried a 700 um wire to its tap buffer and to 34 gates
spread over its group, so every gate saw a 0.63 ns edge and took 0.66 ns. The balance then raised
the ungated branches to the gated ones. We tried the changes below on copies of the flow, each from
the placed database of commit 3b51d87's RTL, judged them at the tree stage, and took the promising
ones to the final stage. The figures are the latest register clock pin at ss in the fast mode, on
the placement estimate (tree) or on the extracted final layout (final).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - tree (ns)
     - final (ns)
     - finding
   * - h
     - a buffer beside each group's gates, fed from the branch net
     - 3.56
     -
     - the buffer drives 27 gates over the whole group (0.57 ns, 0.39 ns edge)
   * - i
     - as h, and no leaf buffers under a gate of up to 48 registers
     - 3.65
     -
     - a gate driving 33 registers itself takes 1.07 ns with a 0.88 ns edge
   * - j
     - gates in groups of their own (at most 8 within 150 um), each with a branch from the hub
       that drives the gates directly
     - 3.26
     - 3.824
     - gated and ungated sinks now end together; the trunk's end sees a 0.73 ns edge, since 7
       hub inverters and 28 far branch drivers hang on one 1.9 mm wire (2.2: 4 and 23)
   * - k
     - as j, with a tap buffer ahead of each gate group
     - 3.46
     -
     - the tap buffer costs more than the sharper edge gains
   * - l
     - as j, four trunk stages at thirds of the way
     - 3.42
     -
     - two more inverters, and the trunk's end still 640 um from the tap
   * - n
     - as j, four trunk stages, the last at the tap
     - 3.43
     - 3.781
     - the hub's edge is sharp, but three inverters cost as much as one slow one
   * - s
     - as j, a second trunk for the far branches
     - 3.30
     - 3.814
     - the clock mux drives two inverters and comes 0.13 ns later
   * - t
     - as j, 20 branches per hub inverter (4 of them)
     - 3.32
     - 3.839
     - each hub inverter is slower with 20 loads; the routed balance did not see the gated
       registers, which set the final figure
   * - u
     - as j, trunk and branch wires at double width
     - 3.28
     - 3.668 / 3.713 (slow mode)
     - less capacitance on the trunk
   * - v
     - as j, trunk and branch wires at normal width, double spacing kept
     - 3.33
     - 3.431 / 3.476 (slow mode)
     - the trunk net falls from 0.463 to 0.325 pF of wire, the hub's output from 1.97 to 1.80 ns

Triple width had been chosen for the trunk's resistance, but the single strong inverter at the
clock mux is limited by the load it charges, and the wide wire's capacitance outweighed its lower
resistance. Trial v became the flow (af2b09d): gate groups with branches of their own, normal
width at double spacing, and a routed balance that traces each branch through its repeaters, tap,
tree and gates (trial t showed it blind to the gate groups). The final stage of the commit's own
build repeated trial v's figures (3.431 and 3.476 ns).

First sign-off of the gated layout
----------------------------------

``make signoff`` of af2b09d (dev build, both grades side by side on 7 threads each) failed three
checks at both grades, and passed the rest, the power goals among them:

.. code-block:: text

   FAIL  electrical   27 of 28 items passed
         fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  slack        67 of 69 items passed
         fail recovery/fast/ss_100C_1v60: -0.046188 ns (at least 0), u_clock_reset.u_core_reset_sync.stage2_q$_DFF_PN0_/Q
              to u_slot_pipeline.lane[3].bank_tgt.wr_points[2]$_DFFE_PP0P_/RESET_B; 4 of 4433 endpoints miss
         fail recovery/shift/ss_100C_1v60: -0.13356 ns (at least 0), core_rst_n to ...lane[1].bank_tgt.wr_sum[7]...
   ERROR rtl          0 of 1 items passed
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   PASS  goals        4 of 4 items passed

- The scan_out gates that the scan stage adds are held low by ``scan_mode``'s case analysis, so
  the port buffering skipped them. The placement stage now frees ``scan_mode`` for the port
  buffering as it already did for the limit repair.
- The core reset reached the far bank registers through a string of 45 buffers (11.6 ns in shift
  mode). The routing stage holds the reset trees during its limit repair, but its walk down the
  tree stopped at an inverting mux (``mux2i``), which synthesis now picks for the scan reset
  bypass, so everything behind it was buffered again. The walk now passes ``mux2i`` too.
- The result FIFO's sixteen words were one array written on sixteen gated clocks, which the
  sign-off's RTL reader takes as a memory that it cannot map. Each word is now a register of its
  own in its generate block, and the crossing entry names the words by their new name.

With the first two fixes the same layout passed ``slack`` and ``electrical`` at 90 MHz (69 of 69,
28 of 28), at an insertion of 3.406 and 3.453 ns. Logic power on the workload, from the failing
run's power reports (``power_mw - macro_power_mw``), against release 2.2's 84.6 and 70.9 mW:

.. list-table::
   :header-rows: 1

   * - grade
     - logic (mW)
     - clock buffers
     - registers
     - clock gates
     - other logic
     - macros
   * - 90 MHz
     - 65.23
     - 25.23
     - 27.15
     - 0.35
     - 12.51
     - 39.91
   * - 75 MHz
     - 54.66
     - 21.17
     - 22.77
     - 0.29
     - 10.43
     - 33.29

The groups are summed from ``power/instances.tsv`` by cell type (clock buffers and inverters,
flip-flops and latches, the gates, the rest); the final figures are in the record run.
