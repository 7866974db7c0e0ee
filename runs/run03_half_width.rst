Run 3: fit half-width 1
=======================

The specification sets the fit half-width h from the first synthesis so that the design comes
nearest the planned 38,000 placed cells. Synthesis measured the design at each h:

.. list-table::
   :header-rows: 1

   * - h
     - synthesis cells
     - placed cells
     - source
   * - 3
     - 39,878
     - 42,208 (44,100 final)
     - run 2
   * - 2
     - 38,016
     - about 40,200, scaled from run 2
     - synthesis only
   * - 1
     - 35,440
     - 37,743 (38,953 final)
     - this run

h = 1 comes nearest, so it was chosen; the bench passes at h = 1 with the reference model at the
same h. This run took the whole flow to GDS in about three minutes: setup +1.05 ns and hold
+0.17 ns at the worst corner on the flow's extraction, global-route overflow 101 edges (peak
102%), router DRC 0 and antenna 0, 490,534 um2 of standard cells. The core clock insertion still
misses at ss (the tree is the same as in run 2). This run's database went to the first whole
sign-off run.
