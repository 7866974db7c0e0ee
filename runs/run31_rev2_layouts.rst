Run 31: metal revision 2, the first layouts
===========================================

Three development layouts of metal revision 2 on release 2.1's final database (MD5 62cbbd3f...,
checked by the stage), each judged by a partial sign-off of the 90 MHz ECO configuration (frozen,
goals, structure, placement, routing and antennas). They decided how the changed nets are routed.

31a: every changed net routed anew
----------------------------------

The first layout bound 40 spares and routed all 95 changed nets anew on met1 to met3, with every
other net held as fixed shapes. The router finished in 10 s with no violation, and three antenna
faults were cured by bridges. The frozen check failed on the masks that were to stay::

    FAIL  frozen       9 of 11 items passed, 131 s
        fail layer/met4: 5 changes: _01682_ (M3M4_PR gone from 374.995 1433.29), net27388
        (M3M4_PR_R gone from 2146.72 22.48), net27632 (M3M4_PR gone from 603.16 20.635), net27636
        (M3M4_PR gone from 1371.3 21.865), net27743 (M3M4_PR_R gone from 2533.11 18.175)
        fail layer/via3: 5 changes: (the same five)

Five of the rerouted nets had met4 in their release wiring: the ID decode ``_01682_`` and four of
the chain ends that reach the output buffers (chains 1, 3, 5 and 6). On the chain ends the met4 is
release 2.1's antenna bridges near the output buffer pins. Routing such a net anew takes them
out. The plan's review found the same fault (review row 51). From 31b a net with wiring above met3
keeps it and only gets a branch.

Gating the chain further back, where the nets have no met4, does not serve: on chain 6 every net
between the pin and the last branch to a functional register (``u_fit_path.wr_sum_tgt_q[8]``) runs
on met4, and on chains 1 and 3 only the flop's own output is free of it.

31b: kept wiring as one temporary pin
-------------------------------------

Five nets kept their wiring: the ID decode whole, since it only gained pins, and the four chain
ends, which ``flow/eco_trim.py`` cut back from the lost pin's contact along wires and vias that
lead nowhere else, never taking a shape above met3. 92 nets changed. In the routing session the
whole kept wiring of each stood in as one temporary pin of its net. The router spent 113 passes between 4 and 26 violations
("Open" and "Apart" on the pin's pieces, "Min Area" at the cut). The frozen check passed (met4 and
via3 as in release 2.1), but two chain ends broke the antenna rule at the new gate's input::

    FAIL  antenna      0 of 1 items passed, 120 s
        fail nets: 3 nets break an antenna rule: net27388 on met3 at spare_094_mux/A1 (ratio 9818.92,
        at most 2778.20), net27743 on met3 at spare_109_mux/A1 (ratio 24465.56, at most 3312.80),
        u_config_regs.bad_count_q[5] on met2 at spare_009_mux/A1 (ratio 530.57, at most 400.00)
    PASS  frozen       11 of 11 items passed, 126 s

The router had joined the branches to met3 of the kept wiring far from the cut, so the gate saw
long met3 before met4 joined it to its driver.

31c: a branch to the cut
------------------------

The ID decode is now built again in a spare from the and2b's two inputs, which have no met4, so
only the four chain ends keep their wiring. The cut stops two shapes short of any met4 shape, so
that it lies on met2 on a track (at the via3 enclosure the router found no access point,
DRT-0073). Only the shapes at the cut stand in as
the temporary pin, and the rest of the kept wiring is held as fixed shapes of a stand-in net, so
the branch ends at the cut. Each mux takes the input from afar on its select pin, whose gate area
is twice a data pin's, and the STATUS read is split over two NANDs (review row 52). The router's
antenna bridges and the check in the session left no fault::

    PASS  structure    7 of 7 items passed, 25 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 102 s
    PASS  frozen       11 of 11 items passed, 129 s
    PASS  routing      6 of 6 items passed, 296 s
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 95,
    router_violations 0

The router's own report in the session lists 16 violations, all between a kept net and its
stand-in (the same net in the layout) or at their contacts on the driver pins; the sign-off
routing and DRC checks judge the spliced layout. This layout went to run 32.

.. list-table::
   :header-rows: 1

   * - layout
     - spares (clusters)
     - nets rerouted / kept wiring
     - frozen
     - antenna
   * - 31a
     - 40 (17)
     - 95 / 0
     - 9 of 11, met4 and via3 changed
     - not run
   * - 31b
     - 40
     - 92 / 5
     - 11 of 11
     - 3 nets fail
   * - 31c
     - 42 (15)
     - 95 / 4
     - 11 of 11
     - pass
