Run 50: where release 3.2's cells came from, and a routed setup repair by sizing alone
======================================================================================

Run 49 failed the project's floorplan check on release 3.2's final layout::

    FAIL placed_cells 44980 32300..43700

Release 3.1 had met it with 43,645 function cells. This run traces the difference stage by stage,
tries three changes, and takes one into the flow (7aec43c). Every build ran at 8 threads.

Release 3.1 rebuilt
-------------------

A worktree of 9ae87a0 (release 3.1) was built from synthesis to the final stage in an empty build
folder. Its final DEF is release 3.1's byte for byte (MD5 29af967e...), so its stage logs stand for
release 3.1's. Cells are function cells as the flow's stage report counts them: without taps,
fill, decap and spares, with the antenna diodes.

.. list-table::
   :header-rows: 1

   * - stage
     - release 3.1 (rebuilt)
     - release 3.2 (run 49)
   * - placement
     - 40,454; setup +0.504 ns, ideal clocks
     - 39,986; setup -0.007 ns, ideal clocks
   * - clock tree and its repairs
     - 41,567; setup +1.129 ns
     - 41,430; setup +0.510 ns
   * - routed, at the start of the routed ECO (the routing stage's slew repair included)
     - 41,992; setup +0.525 ns at the repair's start, 35 endpoints under its 0.9 ns margin
     - 41,794; setup +0.100 ns, 181 endpoints under the margin
   * - routed ECO: clock balance buffers
     - 81
     - 22
   * - routed ECO: setup repair
     - 65 cells resized, no buffer
     - 2,672 cells resized and 1,567 buffers
   * - routed ECO: hold repair, then slew and load repair
     - 1,458 hold buffers
     - 1,290 hold buffers, 11 buffers
   * - after the routed ECO / after the shift-mode hold repair (final)
     - 43,611 / 43,645
     - 44,866 / 44,980

Each stage lies within 470 cells of release 3.1's up to the routed ECO, and 3.2's placement holds
fewer cells than 3.1's. The whole difference comes from the routed ECO's setup repair, whose steps
on run 49's layout were these, as the repair itself counted them (worst slack, and endpoints
under the 0.9 ns margin):

.. list-table::
   :header-rows: 1

   * - step
     - cells resized, in all
     - buffers inserted, in all
     - worst setup slack
     - endpoints under the margin
   * - start
     - 0
     - 0
     - +0.100 ns
     - 181
   * - three sizing steps
     - 82, 320, 573
     - 0
     - +0.407, +0.694, +0.782 ns
     - 176, 137, 28
   * - one buffering step
     - 2,672
     - 1,567
     - +0.950 ns
     - 0

Three sizing steps lifted 153 of the 181 endpoints over the margin. One buffering step then
inserted 1,567 buffers and resized 2,099 more cells for the last 28 endpoints. Release 3.1's
routed database started 0.425 ns higher and needed no buffering step. Its start is a matter of the
layout's draw: 3.2's worst path (``mapper.delay_slot1[30]`` to ``arbiter.access_tag[1]``) is
launched at 3.353 ns and captured at 2.982 ns before the balance, and the tree stage already read
0.6 ns less than 3.1's. So the cost of the repair, not the layout, is what a later layout of the
same RTL would meet again.

The other candidates:

- The routing stage's slew repair with 20% margin, new in 3.2, added 364 cells from the tree stage
  to the routed database; release 3.1's, without the margin, added 425. The routed ECO's slew and
  load repair added 11 buffers.
- The placement's repair inserted 1,934 buffers and took out 619 in 3.2, and 3.1's placement held
  468 cells more.

Trials
------

Each trial ran the routed ECO and the stages after it on run 49's routed database, in a scratch
worktree with one line of ``flow/eco.tcl`` changed, except the last, which was built from
synthesis.

.. list-table::
   :header-rows: 1

   * - routed setup repair
     - setup repair adds
     - cells after the ECO / final
     - setup after the ECO / final, flow's extraction
   * - margin 0.9 ns with buffering (release 3.2)
     - 1,567 buffers
     - 44,866 / 44,980
     - +0.958 / +0.956 ns
   * - margin 0.8 ns with buffering
     - 1,483 buffers, from a buffering step that gained 6 ps (0.739 to 0.745 ns)
     - 44,774 / not built
     - +0.698 ns / not built
   * - margin 0.9 ns, sizing alone (``-skip_buffering``)
     - no buffer, 617 cells resized, +0.893 ns at the repair's end with four endpoints just under the margin
     - 43,272 / 43,384
     - +0.803 / +0.801 ns
   * - the same, and the placement's repair with ``-skip_buffering``, from synthesis
     - no buffer in the routed ECO (the tree stage's setup repair inserted 231, run 49's 126)
     - 43,074 / 43,185
     - +0.846 / +0.845 ns

A smaller margin did not avoid the buffering step. At 0.8 ns the repair still took it, with five
endpoints left under the margin after sizing. Sizing alone ended 7 ps short of the 0.9 ns margin,
which holds a guard of 0.115 ns over the goal. With sizing alone the routed ECO adds only its hold
buffers, and the cell count falls under the bound by 316 cells. On the sizing-alone layout (final
DEF MD5 85a817c8...) sign-off's parasitics, corners, slack, electrical and clocks checks of the 90
MHz configuration all passed (``signoff run ... --only``, not a sign-off): setup at ss in the fast
mode +0.943 ns with the recovery paths (goal +0.785 ns), hold +0.158 ns. ``make check-clocks`` gave
a core_clk skew of 0.437 ns on the flow's extraction and 0.505 ns on sign-off's (run 49: 0.441 and
0.506 ns), and ``make check-floorplan`` passed with 43,384 function cells.

The last trial is not taken. There ``-skip_buffering`` stopped only the placement repair's finish,
71 buffers, and its sizing and buffering steps were those of run 49. The placement, tree and routes
that followed were another draw of the layout, with 199 fewer cells and 1,176 hold buffers, and no
cause that a later layout would meet again. Its clock figures were not checked.

The routed ECO now repairs setup by sizing alone (7aec43c). What it still adds is mainly the hold
repair's buffers, 1,279 on the sizing-alone layout, 1,290 on run 49's and 1,458 on release 3.1's.
The record run of release 3.3 is run 51.
