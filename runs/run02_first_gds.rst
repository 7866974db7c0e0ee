Run 2: first run to GDS
=======================

With the fixes of run 1 (RTL at FIT_HALF_WIDTH = 3, 39,878 cells from synthesis), the flow ran
through the designed clock tree, routing, an ECO stage, fill, the GDS merge and the hand-off
views in about two and a quarter minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS (ns)
     - hold WNS (ns)
     - notes
   * - place
     - 42,208
     - +1.014 / 0, ideal clocks
     - +0.072
     -
   * - cts
     - 42,813
     - +0.851 / 0
     - +0.105
     -
   * - global route
     - 42,813
     - +0.641 / 0
     - +0.088
     - 166 tracks over on 160 edges, peak 104%
   * - route
     - 42,813 and diodes
     - +0.600 / 0
     - +0.071
     - router DRC 0, antenna 0
   * - eco
     - 44,100
     - +0.490 / 0
     - +0.139
     - clock balance and hold buffers

Congestion was cured: against 36,927 overflow edges in run 1's trial route, 166 remain, and no
part of the die is over capacity. Buffer growth at placement fell from 11,500 to 2,330 cells
(407 of them on scan_en, 175 on the core reset, about 250 at the SRAM read-data pins).

The core clock misses its insertion target. The project's clock script on the final layout gave
5.04 ns at ss in the fast mode against 3.8 ns, with 0.34 ns of skew (target 0.7 ns). At ff it gave
1.79 ns and 0.10 ns, and sys_clk passed at every corner (2.28 ns and 0.12 ns at ss). At ss the
time goes 1.21 ns from the pin to the mux output, 0.79 ns in the trunk, 0.6 to 0.9 ns in the
branch drivers at the tap, whose hub net feeds about 32 of them with a 0.44 ns slew, 0.3 ns in the
group buffers and 0.8 to 1.0 ns in the stock leaves.

What followed: the cell count (44,100 final against the planned 38,000) decided the fit
half-width (run 3), and the tree is being reworked to take a level out (see the clock runs).
KLayout DRC, LVS, IR drop and sign-off timing were not run in this run.
