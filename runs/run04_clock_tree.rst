Runs 4 to 9: core clock insertion
=================================

The core clock missed its 3.8 ns insertion target at ss in run 2 (5.04 ns) and run 3, where a
rerun at the same netlist read 4.53 ns; the latest branch moves by about 0.25 ns with routing.
Each run below took the whole flow to views and measured the tree with the project's clock script
on the final DEF with the extracted SPEF of each corner. Figures are insertion / skew in ns for
core_clk in the fast mode; the slow mode read 0.02 to 0.05 ns later at ss in every run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ss
     - tt
     - ff
     - cells final
   * - 4
     - clock mux legs as NAND gates with a NAND merge, scan_mode gating the frame legs, in place
       of AND-OR and a test mux (mux output 1.29 to 0.74 ns at ss)
     - 4.162 / 0.415
     - 2.329 / 0.249
     - 1.534 / 0.152
     - 39,294
   * - 5
     - a bank of inverters at the central tap, so no net drives 30 branch drivers; balance
       buffers moved ahead of the branch drivers, where a slow-slew wire had made each cost up
       to 0.6 ns
     - 3.87 / -
     - -
     - -
     - 40,121
   * - 6
     - 36 register groups, leaf clusters of clkbuf_8 and clkbuf_16 within 150 um (one leaf level
       instead of two), ECO balance that never overshoots the latest branch
     - 3.76 / -
     - -
     - -
     - 39,343
   * - 7
     - register groups no wider or taller than 400 um
     - 3.761 / 0.359
     - 2.042 / 0.176
     - 1.358 / 0.118
     - 39,254
   * - 8
     - the tree step balances 0.3 ns short of its placement estimate, which misjudged single
       branches by up to 0.3 ns, and the ECO finishes on extracted wires
     - 3.671 / 0.364
     - 2.012 / 0.198
     - 1.342 / 0.142
     - 39,164
   * - 9
     - a clock buffer for the mux leg registers at each frame clock pin, a 0.22 ns clock slew
       limit at ss for the tree and repairs (0.15 ns at tt by the Liberty's ratio), tie cells
       padded ahead of every placement step
     - 3.719 / 0.379
     - 2.075 / 0.246
     - 1.355 / 0.141
     - 39,426

Run 9 answers three failures of the first whole sign-off run: the leg registers had no tree
(clocks tree/fast, slow, shift), 1,036 of 9,177 clock pins were over 150 ps at tt (worst 186 ps),
and six npc.2 markers stood beside tie cells. After it, no clock pin is over 150 ps at tt (worst
121 ps). A repeater halfway along every branch over 1 mm was also tried; it made the tree later
(3.29 to 3.46 ns at the tree step) and was taken out.

What is left: the margin is small, 0.08 ns in the fast mode and 0.04 ns in the slow mode at ss
in run 9, and it rests on the SRAM clock pins, whose timing model is typical-only, so those
figures are estimates. The pin driver model and the mux take 0.78 ns against the plan's 1.0 ns,
and the branches to the far SRAMs and east register groups are the slowest (0.65 to 0.75 ns with
0.7 ns slew).
