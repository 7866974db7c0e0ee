Integration notes
=================

``los_engine`` is a hard block in sky130hd for the chip top to place as one macro. It holds eight
SRAM macros and the ranging logic in a fixed 3:2 outline, takes its converter data on the west
edge, its packet port on the north edge and its test pins on the south edge, and builds its core
clock inside from two frame clocks that enter at the SW corner. Every port is registered at the
block edge. The figures here come from release 3.3 at both grades, from its sign-off record
run 51, a clean clone of 7aec43c (final DEF MD5 85a817c8...), unless a figure names another run.
Release 3.2's figures (run 49) stand beside them where the top may have used them. The README's
Status gives the verdicts.

Comb pairs and grades
---------------------

One layout serves both fast comb pairs. Each grade has its own constraints and sign-off
configuration on the same database, abstract and GDS. The table gives release 3.3 (run 51).

.. list-table::
   :header-rows: 1

   * - comb pair
     - fr_fast and core_clk in the fast mode
     - constraints for the top
     - fast-mode setup slack at ss (sign-off)
   * - 180 MHz
     - 90 MHz, 11.111 ns
     - ``los_engine_fast.sdc``, ``los_engine_slow.sdc``, ``los_engine_shift.sdc``
     - +0.943 ns (release 3.2: +1.072 ns)
   * - 150 MHz
     - 75 MHz, 13.333 ns
     - ``los_engine_fast_75mhz.sdc``, with the same slow and shift files
     - +3.098 ns (release 3.2: +3.175 ns)

The slow and shift modes and sys_clk are the same at both grades, and so are their constraint
files. The fast files differ in fr_fast's period, its 3% setup uncertainty and the bound of one
fast period on every crossing and asynchronous input (11.111 or 13.333 ns). The timing models are
written at the 90 MHz grade, and they hold at 75 MHz too, because a model's arcs and checks do not
depend on the period. The top must give the converters their input delay from the selected frame
clock, 6.0 ns at most in the fast mode at either grade, which at 90 MHz leaves the block 4.78 ns.

What changes for the chip top from release 3.2 to 3.3, a new layout of 3.2's RTL with 1,596 fewer
cells:

- Every mask is new, base layers included. The RTL, outline, pins, macro places, read-side fences,
  placement, clock tree and routing up to the routed ECO are release 3.2's byte for byte. The
  routed ECO's setup repair now sizes cells and adds no buffers, so the netlist, timing models,
  parasitics and delays are new. The abstract (``los_engine.lef``, ``7bf33c72...``) is 3.2's byte
  for byte. Run 51's MD5s are ``3de4b11d...`` for ``los_engine.v`` and ``53c5ee72...`` for
  ``los_engine_power.v``.
- Nothing changes at the pins or in what software sees, and ID still reads 0x4C4F5302.
- The clock arrivals move by at most 3 ps, so a clock balance made against 3.2's arrivals holds.
  At ss core_clk arrives at 3.566 ns in the fast mode and 3.594 ns in the slow mode with 0.437 ns
  of skew on the flow's extraction (3.2: 3.569, 3.596 and 0.441 ns), and at 3.636 and 3.657 ns
  with 0.505 ns on sign-off's (3.2: 3.639, 3.659 and 0.506 ns). The top takes the 3.3 timing
  views and delays.
- Setup at ss in the fast mode is +0.943 ns at 90 MHz and +3.098 ns at 75 MHz, hold +0.158 ns
  (3.2: +1.072, +3.175 and +0.155 ns). The power on the workload is 142.7 mW at 90 MHz and
  119.3 mW at 75 MHz, 0.5 mW below 3.2, and the drop 0.401% and 0.335%.

What changes for the chip top from release 3.1 to 3.2, a new layout of 3.1's RTL with its reset
handling and two fit faults mended:

- Every mask is new, base layers included. The outline, pins, macro places and read-side fences
  are release 3.1's; the netlist, timing models, parasitics and delays are new.
- Nothing at the pins changes, and ID still reads 0x4C4F5302, so software cannot tell 3.2 from 3.1
  by ID. The top tells them apart by the views. Run 49's MD5s are ``319acac3...`` for
  ``los_engine.v``, ``8fa9c852...`` for ``los_engine_power.v`` and ``7bf33c72...`` for
  ``los_engine.lef`` (release 3.1: ``548f7a29...``, ``32ee3feb...`` and ``726113e7...``).
- Resets on the sys side take effect at the second or third sys_clk edge after the pin falls, never
  between edges, so sys_clk must run while either reset pin is low, power-up included.
  ``pkt_in_ready`` falls at that edge. A write or command whose last word the port took before
  ``sys_rst_n`` took effect now completes, and ``sys_rst_n`` no longer drains the result FIFO.
  What becomes of a register access taken as ``core_rst_n`` falls is given in Interface, Resets,
  in the packet parser and formatter's row under core_rst_n.
- A register access reaches the registers two sys_clk cycles later than before.
- A lost result whose maximum lies more than h from the centre reports the maximum's slot, with no
  vertex offset (Interface, Peak fit).
- The core clock arrives earlier and more evenly: at ss 3.569 ns in the fast mode and 3.596 ns in
  the slow mode (3.1: 3.617 and 3.675 ns), with 0.441 ns of skew (3.1: 0.488 ns) on the flow's
  extraction. On sign-off's extraction the same layout reads 3.639 and 3.659 ns with 0.506 ns
  (3.1: 0.537 ns). Every fence register is clocked at least 0.216 ns after its macro's read clock
  (3.1: 0.239 ns). sys_clk arrives at 2.566 ns with 0.068 ns of skew, against 2.572 and
  0.112 ns (table under Clocks).
- The new timing views carry the new clock arrivals, so the top's clock balance and port budgets
  must be read again from the 3.2 views.
- The power on the workload is 143.3 mW at 90 MHz and 119.8 mW at 75 MHz, 0.9 mW above release
  3.1 at both grades, of which the logic takes 66.5 and 55.8 mW. The drop under the strap-end
  feed is 0.403% and 0.337% (3.1: 0.392% and 0.327%).
- Setup at ss in the fast mode is +1.072 ns at 90 MHz and +3.175 ns at 75 MHz, hold at ff
  +0.155 ns (3.1: +1.040, +3.195 and +0.126 ns).

What changes for the chip top from release 3.0 to 3.1, a new layout of 3.0's RTL with a narrower
core clock window:

- Every mask is new, base layers included. The RTL, outline, pins, macro places and read-side
  fences are release 3.0's, and the placement up to the clock tree is byte for byte the same. The
  clock tree below the central tap, the repairs after it and the routing are new, so the
  netlist, timing models, parasitics and delays are new too.
- Nothing at the pins and nothing that software sees. The abstract check finds the outline, the
  pins and every pin shape equal to release 1.x's, and ID still reads 0x4C4F5302. The top tells
  3.1 from 3.0 by its views. Run 45's MD5s are ``548f7a29...`` for ``los_engine.v``,
  ``32ee3feb...`` for ``los_engine_power.v`` and ``726113e7...`` for ``los_engine.lef``
  (release 3.0: ``6a19fbb2...``, ``73efbb26...`` and ``29a90ef7...``).
- The core clock arrives later and more evenly: at ss 3.617 ns in the fast mode and 3.675 ns in
  the slow mode (3.0: 3.546 and 3.603 ns), with 0.488 ns of skew (3.0: 0.674 ns) on the flow's
  extraction. On sign-off's extraction the same layout reads 3.647 and 3.711 ns with 0.537 ns. The
  macros' read clocks now come first in the window and every fence register at least 0.239 ns
  after its macro's read clock. sys_clk is unchanged within a few picoseconds (table under
  Clocks).
- The new timing views carry the new clock arrivals, so the top's clock balance and port budgets
  must be read again from the 3.1 views.
- The power on the workload is 142.4 mW at 90 MHz and 118.9 mW at 75 MHz, 1.0 and 0.8 mW above
  release 3.0. The logic takes 65.6 and 54.9 mW, against the goals of 71.9 and 60.2 mW. The drop
  under the strap-end feed is 0.392% and 0.327% (3.0: 0.386% and 0.323%).
- Setup at ss in the fast mode is +1.040 ns at 90 MHz and +3.195 ns at 75 MHz, hold at ff
  +0.126 ns (3.0: +0.542, +2.697 and +0.144 ns).

What changes for the chip top from release 2.2 to 3.0, a new layout of 2.2's function with clock
gates:

- Every mask is new, base layers included. The block was synthesized and laid out again with 132
  clock gates (the kit's ``sky130_fd_sc_hd__sdlclkp_4``) over 3,512 of its 9,267 registers, on
  release 2.2's outline with the same macro places and read-side fences. The netlist, timing
  models, parasitics and delays are new.
- Nothing at the pins. Run 39's abstract check found the outline, the pins and every pin shape
  equal to release 1.x's. The 3.0 abstract differs from 2.2's only in its antenna figures and the
  order of its blocks (with the antenna lines dropped, the sorted files are equal), so the top's
  antenna check must read the 3.0 file.
- Nothing that software sees. ID still reads 0x4C4F5302, so the top tells the releases apart by
  their views. The 3.0 netlist holds 132 ``sky130_fd_sc_hd__sdlclkp_4`` cells and 2.2's none, the
  3.0 GDS holds that cell's structure, and the spare list has 792 cells with ``and2_4`` against
  910 with ``xnor2_1`` and ``nor2_2``. Run 39's MD5s are ``6a19fbb2...`` for ``los_engine.v``,
  ``73efbb26...`` for ``los_engine_power.v`` and ``29a90ef7...`` for ``los_engine.lef``
  (release 2.2: ``94815188...``, ``7f550701...`` and ``0b2fb852...``). The GDS's MD5 cannot be
  compared, because the file records the time it was written, and two builds of 2.2 differ there
  alone.
- The core clock arrives about 0.07 ns later at ss (3.546 ns fast and 3.603 ns slow, against 3.475
  and 3.544 ns), with 0.674 ns of skew against 0.457 ns, within the 0.7 ns limit. The skew now
  includes the macros' read clocks, which are brought to within 0.6 ns of the latest register so
  that they come ahead of the registers that capture the read data. sys_clk arrives at 2.573 ns,
  0.22 ns later, with 0.112 ns of skew (table under Clocks).
- The power on the workload is 141.4 mW at 90 MHz and 118.1 mW at 75 MHz, against 161.4 and
  134.9 mW of release 2.2. The SRAMs keep their 76.8 and 64.0 mW, and the logic falls from 84.6 to
  64.6 mW at 90 MHz and from 70.9 to 54.1 mW at 75 MHz.
- With the top's feed at both ends of every met5 strap, the drop inside the block is 0.386%
  (6.95 mV, run 38) at 90 MHz and 0.323% (5.81 mV) at 75 MHz. Release 2.2 drops 0.458% and 0.382% under the
  same feed (run 34). The figures of earlier releases fed every pin shape (Supplies below).
- The spare clusters hold a tie, ``dfrtp_2``, ``mux2_2``, ``nand2_2``, ``inv_2`` and ``and2_4``,
  132 of them, 792 cells or 1.86% of the function cells, with every standard cell within 194.0 um
  of one (Spare cells below).
- The gates' test enable is ``scan_en``, so in shift every register is clocked, gated or not, and
  the chains are as long as before (Scan below).

What changes for the chip top from release 2.1 to 2.2, a metal-only revision of 2.1's layout:

- Nothing at the pins: the 2.2 abstract holds the same pin blocks as 2.1's, antenna figures
  included, two of them in another order, and the outline and pins equal release 1.x's. The base
  layers are 2.1's, so a 2.1 wafer can be finished as 2.2 with new masks from mcon to met3 and
  their vias; met4, via3, met5 and via4 are unchanged.
- ID reads 0x4C4F5302 (releases 1.0 to 2.1: 0x4C4F5301). A read of STATUS now clears the bad
  packet count as it clears the refused flag, so software that polled the count for a running
  total must add up the reads.
- ``scan_out`` is low whenever ``scan_mode`` is low (Scan below); in shift mode the way out has one
  more gate.
- The netlist uses 42 spare cells (Spare cells below). The timing models, parasitics and delays
  are rebuilt; the worst fast-mode setup at 90 MHz is unchanged (+0.785 ns), and at 75 MHz the
  worst path is now the STATUS read on sys_clk (+2.021 ns). The power is unchanged within 0.01 mW.
- The revision's constraints for the top drop the two functional-mode exceptions on ``scan_out``,
  which no longer has a path there.

What changes for the chip top from release 2.0 to 2.1:

- Nothing at the pins: the 2.1 abstract equals 2.0's but for its antenna figures (diff with those
  lines dropped is empty), so the top's antenna check must read the 2.1 file.
- The function and the RTL are release 2.0's. The netlist, timing models, parasitics and delays
  are new, and the netlist holds 910 spare cells (Spare cells below).
- The core clock arrives about 0.1 ns earlier at ss than in release 2.0, and sys_clk 0.08 ns later
  (table under Clocks).
- The power on the workload is 161.4 mW at 90 MHz and 134.8 mW at 75 MHz, against 158.3 and
  132.2 mW of release 2.0.
- Each ``scan_out`` bit is not defined outside scan after a reset, as in every release before; the
  notes now say so (Scan below).

What changed for the chip top from release 1.x to 2.0:

- Nothing at the pins. The floorplan draws every signal pin from release 1.x's abstract, and a
  check compares the outline, the pins and every pin shape of the two abstracts (equal in run 24).
  The 2.0 abstract differs from 1.x's in its antenna figures only, so the top's antenna check must
  read the 2.0 file.
- The netlist, the timing models, the parasitics and the delays are new, because the block was
  synthesized and laid out again at 90 MHz on release 1.1's RTL. The function is release 1.1's.
- The core clock arrives 48 to 51 ps later at ss than in release 1.0 (table under Clocks).
- The power on the workload is 158.3 mW at 90 MHz and 132.2 mW at 75 MHz, against 131.7 mW of
  release 1.0, so the top's share of the drop must hold at the higher current (Supplies below).
- The shortest core_clk phase is half the fast period, 5.556 ns at 90 MHz.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (the LEF's SIZE and the GDS's boundary)
     - 3,120.18 x 2,080.80 um, origin at the lower left corner
   * - core
     - 3,080.62 x 2,042.72 um, 19.78 um in from the sides and 19.04 um from the top and bottom
   * - rows and sites
     - unithd, 2.72 um rows, 0.46 um sites; the outline is a whole number of both
   * - orientation
     - as drawn (N); the pin sides below assume it

The outline was fixed at the RTL freeze and does not follow later netlist changes. The top should
keep a channel of at least 20 um around the block for the wires into its pins and for its own
power straps at the block edge. Nothing of the top may be placed or routed over the block: its
abstract obstructs li1 to met5 over the whole outline.

Pins
----

The abstract LEF (``los_engine.lef``) is the source of every pin coordinate. Signal pins are on
met3 on the west edge and on met2 on the north and south edges, as below.

.. list-table::
   :header-rows: 1

   * - side
     - ports
     - where
   * - west, SW corner
     - ``fr_fast_clk``, ``fr_slow_clk``, ``core_rst_n``
     - 10 um apart from 39 um above the lower corner
   * - south, SW corner
     - ``scan_clk``, ``scan_mode``, ``scan_en``
     - 10 um apart from 40 um east of the lower corner
   * - west, south half
     - ``adc_tgt_data[47:0]``, ``adc_ref_data[47:0]``
     - between the corner pins and half the die height
   * - north, west end
     - ``sys_clk``, ``sys_rst_n``, then ``pkt_in_*`` and ``pkt_out_*``
     - from 40 um east of the upper corner to the first SRAM channel
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - one pair a chain, at the middle of each eighth of the width, input 5 um west of output

The converter buses should reach the west edge without logic, and the frame clocks should be
kept short, because the clocks, the reset and the converter data share the SW corner with the
block's clock mux.

Hand-off views
--------------

``make views`` builds the views for the chip top in ``build/flow/views`` from the final stage's
database, GDS, abstract and netlist. It runs after the layout stages and remakes a view only when
its inputs change. Every timing view is written in a session that has exactly one corner loaded,
and every Liberty model in a session that also has one mode, because with several corners loaded
a model takes the slow corner's clock-to-output at the fast corner as well. The sessions run on 4
threads, at most three side by side.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - mode and corner
     - how it is made
   * - ``los_engine.gds``
     - full layout with the cells and SRAMs merged, every pin shape on the pin (16) and the
       drawing (20) datatype
     - not timed
     - the final stage's GDS, with each pin shape of the top cell on li1 to met5 copied to
       datatype 20 where that is not drawn already (``flow/views_gds.py``)
   * - ``los_engine.lef``
     - abstract with 190 signal pins on met2 and met3, ``VPWR`` and ``VGND`` on the met5 grid and
       obstructions on li1 to met5
     - not timed
     - written by the final stage from its database, copied
   * - ``los_engine.v``
     - routed netlist without supply pins, fill and tap cells left out
     - not timed
     - written by the final stage, copied
   * - ``los_engine_power.v``
     - the same netlist with ``VPWR`` and ``VGND`` on every cell and on ``vccd1`` and ``vssd1``
       of the SRAMs
     - not timed
     - ``write_verilog -include_pwr_gnd`` from the final database
   * - ``los_engine_slow.spef``, ``los_engine_typ.spef``, ``los_engine_fast.spef``
     - parasitics of the routed nets
     - ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the kit's maximum, nominal and
       minimum RC rules
     - ``extract_parasitics`` in the corner's own session
   * - ``los_engine_ss_100C_1v60.sdf``, ``los_engine_tt_025C_1v80.sdf``,
       ``los_engine_ff_n40C_1v95.sdf``
     - cell and wire delays and timing checks for a simulation of ``los_engine.v``
     - fast mode, one file a corner
     - ``write_sdf -compute_unused_arcs`` in the corner's session, on its SPEF, with the block's
       constraints
   * - ``los_engine_MODE_CORNER.lib``, nine files from ``los_engine_fast_ss_100C_1v60.lib`` to
       ``los_engine_shift_ff_n40C_1v95.lib``
     - timing model of the block as the one cell ``los_engine``, with port arcs and checks,
       clock tree delays, pin loads and limits
     - one mode (fast, slow or shift) at one of the three corners
     - ``write_timing_model`` in the session of that mode and corner, on the corner's SPEF, with
       the constraints less ``set_driving_cell``
   * - ``los_engine_fast.sdc``, ``los_engine_slow.sdc``, ``los_engine_shift.sdc``
     - constraints of one mode at the 90 MHz grade, to be read alone by the top
     - one mode, written at tt_025C_1v80
     - ``write_sdc`` in the mode's session at the typical corner, from the constraints less
       ``set_driving_cell``
   * - ``los_engine_fast_75mhz.sdc``
     - the fast mode's constraints at the 75 MHz grade, for the 150 MHz comb pair
     - fast mode, written at tt_025C_1v80
     - ``write_sdc`` in a session of its own with ``GRADE`` 75

The Liberty models and the constraints name no driving cell on the inputs, because the top
drives the ports with its own cells and a model would count the block's choice into every arc.
The SDF keeps the block's ``sky130_fd_sc_hd__buf_2``, so that the input buffers of a simulation
see the slews that the block was timed with.

The SDF is written in the fast mode, in which every functional path is timed. Arcs that timing
leaves out, such as those from resets and from pins that the mode holds constant (the select
paths of the clock mux and the scan controls), are filled in too, so that no cell simulates with
zero delay. Instance names are flat, with their dots escaped and ``/`` as the divider. For XOR,
XNOR, full adder and mux cells the file has two IOPATH rows on the same pins, one for each sense
of the arc. Both rows carry the same values, so it does not matter which one a simulator keeps.

The timer leaves exceptions given with ``-to`` or ``-through`` out of the models, which can only
make a model stricter than the block's constraints. The SRAM has a typical view only, which every
corner's session reads, so the models' figures that rest on the macros are estimates (see
Estimates below).

The constraints hold what the timer read from the block's own: clocks, case analysis,
exceptions, derates, loads and port delays, with no procedure of the block and no file of the
kit or of an installed tool. The port delays count from the clock pin of a register near the
mean clock arrival (``-reference_pin``), chosen at the typical corner, as described under Clocks.

``make views`` fails when a view is missing or empty, and when one of these checks fails:

.. list-table::
   :header-rows: 1

   * - view
     - check
   * - GDS
     - every pin of the abstract has a label on a pin shape, and every pin shape of the top cell
       lies on drawn metal of its layer
   * - LEF
     - the pins are exactly the database's 192 ports, ``VPWR`` has USE POWER and ``VGND`` has USE
       GROUND with shapes, and there are obstructions
   * - SDC
     - no path of the kit or of an installed tool, no ``source`` and no ``set_driving_cell``, and
       each file reads in a fresh session on ``los_engine.v`` with the typical libraries without
       a warning or an error

Supplies, layers and IR drop
----------------------------

The block has one supply pair, ``VPWR`` and ``VGND``. Their pins are the block's met5 straps,
1.6 um wide at a 27.2 um pitch, running east to west over the whole core, with met4 straps under
them and a met4 and met5 ring in the margin around the core. The SRAMs' ``vccd1`` and ``vssd1`` join the
same nets. Signals use met1 to met4 only. The top feeds each rail by joining the ends of the met5
straps at the west and east edges with its own met5, or by met4 and met5 of a ring around the
block, and must feed both ends of every strap. Each rail has 75 straps, so the block's drop
figure assumes 150 sources a rail, at x = 5.78 um and x = 3,114.40 um.

The power on the bench's sustained workload is 142.7 mW at 90 MHz (SRAMs 76.8 mW at the
specification's 9.6 mW per macro, clock network 23.9 mW) and 119.3 mW at 75 MHz (SRAMs 64.0 mW at
8 mW per macro), in run 51, estimates because the SRAM power rests on a typical-only model. That
is 79 mA and 66 mA per rail at 1.8 V. The static drop inside the block with that feed is 7.22 mV
(0.401%) at 90 MHz and 6.03 mV (0.335%) at 75 MHz, on the worse of the two rails, ``VPWR``
(run 51). Release 3.2 under the same feed dropped 7.25 mV (0.403%) and 6.06 mV (0.337%) (run 49).
The feed at every met5 pin shape was last measured on release 3.0, at 0.851 mV (0.047%) at
90 MHz and 0.709 mV (0.039%) at 75 MHz on run 40's database, and was not measured on releases 3.1
to 3.3. The top can join the straps only at their ends, because met5 is the kit's top metal.

The specification's limit is 3% per rail (54 mV at 1.8 V), counted from the chip supply to every
cell, so the block's drop adds to the top's. We share it as follows. The block keeps at most 2%
(36 mV) from its pins, and the top keeps the pins within the other 1% (18 mV) of the supply, which
at 79 mA (90 MHz) is about 0.23 ohm from the pads to the strap ends per rail, and 0.27 ohm at
66 mA (75 MHz). The block measures 0.401% (run 51), so the top may use up to 2.59% if it keeps its
own figure within that.

Clocks
------

The chip top balances its clock pins against the insertion delays below, measured by the
project's clock script on the release 3.3 layout (run 51, the flow's extraction of the hand-off
SPEF) from each clock pin to every flop and SRAM clock pin, gated registers included. They do not depend on the grade.
The core_clk figures include the SRAM clock pins, which rest on the typical-only model, and are
estimates in that part.

.. list-table::
   :header-rows: 1

   * - clock and mode
     - ss_100C_1v60: insertion / skew (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk from ``fr_fast_clk``, fast mode
     - 3.566 / 0.437
     - 2.003 / 0.272
     - 1.346 / 0.187
   * - core_clk from ``fr_slow_clk``, slow mode
     - 3.594 / 0.437
     - 2.027 / 0.272
     - 1.362 / 0.187
   * - sys_clk from ``sys_clk``, both modes
     - 2.566 / 0.067
     - 1.408 / 0.041
     - 0.944 / 0.028

On sign-off's own extraction at ss, core_clk reads 3.636 / 0.505 ns in the fast mode and
3.657 / 0.505 ns in the slow mode, and sys_clk 2.595 / 0.059 ns. The core_clk skew there is within
the specification's limit but over the project's own 0.50 ns check, which lists it as a miss. The
two extractors differ by up to 0.07 ns in the latest arrival. The limits are 3.8 ns and 0.7 ns for
core_clk and 3.0 ns and 0.5 ns for sys_clk. The block's flow stops when the core_clk insertion at
ss is over 3.70 ns or its skew over 0.50 ns in either mode, on the flow's extraction. In shift mode
scan_clk clocks both domains through the same trees.

Port budgets count from the mean clock arrival at the block's registers, that is from the clock
pin plus the block's insertion delay. For the converters, the input delay is 6.0 ns in the fast
mode at either grade and 9.0 ns in the slow mode at most and 1.0 ns at least, from the selected
frame clock. The
packet port has 6.4 ns input and output delays on sys_clk, and the scan ports 12.0 ns on scan_clk
in shift mode. The top's registers that talk to the packet port must be balanced to that arrival.
The constraints of each mode (``los_engine_MODE.sdc``) state these with ``-reference_pin`` on a
register near the mean arrival.

Both frame clocks must run continuously with a duty cycle close to 50%, because the far SRAM reads
and the clock mux's leg enables use half a cycle. The glitch-free mux keeps every core_clk phase at
the frame clock's own, at least half the fast period (5.556 ns at 90 MHz, 6.667 ns at 75 MHz),
only if the frame clocks do. With routed delays the shortest phase is 38 to 56 ps shorter than
that at ss, tt and ff, before any switch as after 40 of them (5.500 to 5.518 ns at 90 MHz and
6.611 to 6.629 ns at 75 MHz, run 51), which misses the specification's limit. Most of it (37 to
64 ps) is the difference between the rise and fall delays of the wire from the ``fr_fast_clk``
pin to the mux, as the hand-off SDF gives it under the constraints' driving cell, so the top's
own clock driver sets that part; the mux's two NAND stages add 1 to 8 ps the other way. A
switch waits for edges of the new frame clock, so a stopped frame clock stalls the switch, and
fr_fast must run for the core to leave reset.

Resets and modes
----------------

Both resets are active low and asynchronous at the pins. On the sys side each takes effect at the
second or third sys_clk edge after its pin falls, and ``pkt_in_ready`` falls at that edge
(Interface, Resets), so sys_clk must run while either pin is low, at power-up too. Each pulse must
last at least 200 ns, and
either reset may be asserted alone, in which case the other domain goes on as the Interface
(Resets) gives. After ``core_rst_n`` is released the core runs in the fast mode and is ready within
five fr_fast_clk cycles and three sys_clk cycles (Interface, Resets). Until then ``pkt_in_ready``
stays low.

The mode is selected only by SELECT commands on the packet port; there is no select pin. In
functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_mode`` bypasses the reset
synchronizers and switches the clock muxes without glitch protection, so it may change only while
both resets are asserted, and ``core_rst_n`` must stay low for at least 200 ns after it falls.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of 1,158 to 1,159 flops each
on the release 3.2 and 3.3 layouts (1,157 to 1,158 on 3.0 and 3.1). They shift on ``scan_clk`` at 25 MHz with
``scan_mode`` and ``scan_en`` high. In shift mode scan_clk drives both the core and the sys domains.
The sys-domain flops lead chain 0, behind a lockup latch toward the core flops, and the enable
synchronizers of the clock mux are not scanned. From release 3.0 the clock gates take ``scan_en`` as
their test enable, so every gate is open while it is high and the gated registers shift like the
rest. In capture the gates follow their functional enables, so a gated register captures only when
its enable is true. Run 51's scan shift simulation of release 3.3 passed every chain on the routed
netlist, with zero delays and with the routed delays at ss, tt and ff, as run 49's did for release
3.2. From release 2.2 each chain's last flop reaches its ``scan_out`` pin through a gate enabled by
``scan_mode``, so ``scan_out`` is low whenever ``scan_mode`` is low, and the reset check on the
routed netlist includes it. In shift mode the gate adds one cell delay to the way out. In releases
1.0 to 2.1 each ``scan_out`` bit is the last flop of its chain in every mode; some chains end on
flops without a reset, so there ``scan_out`` is not defined outside scan after a reset and must not
be read.

Spare cells
-----------

The block carries spare cells for metal-only changes after tape-out, listed with their places in
``los_engine_spares.txt`` beside the other views. Release 3.3 has the same 792 in 132 clusters,
1.83% of its 43,384 function cells (run 51; release 3.2: 1.76% of 44,980, run 49). Each cluster has
a ``mux2_2``, a ``nand2_2``, an ``inv_2``, an ``and2_4``, a ``dfrtp_2`` and the ``conb_1`` that ties
their inputs, and every standard cell of the block has a cluster within 194.0 um. Releases 2.1 and
2.2 had 910 spares in 130 clusters, with an ``xnor2_1`` and a ``nor2_2`` where 3.0 has the
``and2_4``. The spares are named ``spare_NNN_ROLE`` (``spare_042_mux``, for example), fixed since
the floorplan, on no scan chain and no clock tree, and their outputs are open. The flop's data,
clock and reset are tied low, so its Q is 0 and it draws no switching power. The spares are in the
hand-off netlists and the GDS, and they change nothing at the pins. Run 39's sign-off structure
check ran on the netlist with all 792 spares and found nothing to report about them (no constant
output, unread input or undriven net), so the configurations need no entry for them.

A metal-only change takes the nearest cluster that has the cells it needs: the mux for a mux
bit, the mux with the inverter for an XNOR or a NOR (a comparator bit, for example), the NAND or
the AND for an enable, the inverter for a polarity, and the flop for a register with reset. With
one input on the tie's high output the AND is a buffer of drive 4 for a long net, which release
2.2's mix lacked. The change disconnects the chosen cells' inputs from the tie nets
(``spare_NNN_hi``, ``spare_NNN_lo``), clears their dont_touch mark, connects their inputs and
output to the function's nets and routes only those nets, so that no cell moves and the base
layers stay as they are. A flop that is used takes its clock and reset from the nearest nets of
its domain and stays outside the scan chains. Its build runs the spare check with ``SPARE_USED``
set to the spares it uses, so that every other spare is still held to the floorplan. Release 2.2
was such a change on release 2.1's spares. It used 42 of them (14 ``mux2_2``, 14 ``nand2_2``, 13
``inv_2`` and one ``nor2_2``) from 15 clusters, and the spare list beside its views marks them
``used``. Its [frozen] table keeps the base layers, the placement and the clock tree, none of which
a used spare changes, so it names no spare under ``except``. Release 3.0 uses no spare.

Three points to expect. Flat timing at the top lists the 132 spare flops' clock pins as
unclocked, since their clocks are tied low. A counter bit with its own hold and clear, such as
track_loop's ``lost_count``, takes cells from two clusters, because its XOR takes the mux and the
inverter and its clear and its carry need an AND each. A metal-only change cannot add an antenna
diode, so an antenna fault on a new wire can only be cured by moving the wire to another layer.

Estimates
---------

The SRAM macros have a typical-only Liberty model. These figures rest on it and are estimates:
every timing path through a macro, the arrivals and slews at the SRAM clock pins and the core_clk
insertion and skew that include them, the slews at the SRAM input pins, the 8 mW per macro, and
the power, current and drop figures built on it. The block's ports are all registered, so no arc
of its timing models passes through a macro.
