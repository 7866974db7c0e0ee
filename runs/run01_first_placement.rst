Run 1: first placement of the full RTL
======================================

The first full RTL (FIT_HALF_WIDTH = 3, 43,486 cells from synthesis) was floorplanned at 45% in a
3,190 x 2,127 um die and placed with timing-driven placement at the slow corner.

Setup at placement was close to the aim: WNS -0.24 ns with ideal clocks, within the 0.67 ns that
the trial allows. The two worst paths were logic depth, not wire. One ran from the W-stage
registers of the bank pipelines through the tracker's compare (about 50 cell stages), the other
from the mapper's slot delay line into the dump's tag pick.

Two things were wrong. Placement brought the count from 43,486 to 54,989 cells. Most of the
11,500 extra cells were buffers for a design-wide maximum transition of 0.75 ns, which had been set
only to hold the SRAM address and mask pins, and for the placer's own timing buffers. A trial
global route showed 5% of the die over capacity, peaking at 256% in the 80 um channel under the
reference block's upper row, which carried two rows of read pins and had been filled with the
slot-tag flags and the bank read-data registers.

What followed:

- The write stream into the fit path was registered and packed, and the dump's tag pick was
  pipelined, which removed both failing paths (synthesis estimate: the tracker path from 57 to
  27 cells).
- The design's maximum transition went to the cells' own 1.5 ns, the SRAM pins stay listed under
  the macro-pin exceptions, and the placer keeps no buffers of its own.
- The floorplan turned every macro to face its logic, widened the reference block's channels to
  200 and 250 um so that no channel carries two rows of read pins, and kept the bank logic west
  of the block with soft blockages.

Figures after these changes are in run 2.
