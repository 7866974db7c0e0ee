Integration notes
=================

``los_engine`` is a hard block in sky130hd for the chip top to place as one macro. It holds eight
SRAM macros and the ranging logic in a fixed 3:2 outline, takes its converter data on the west
edge, its packet port on the north edge and its test pins on the south edge, and builds its core
clock inside from two frame clocks that enter at the SW corner. Every port is registered at the
block edge. The figures here come from release 2.1 at both grades, as recorded by run 28 and
signed off by the release run named in the README, unless a figure names another run.

Comb pairs and grades
---------------------

One layout serves both fast comb pairs. Releases 2.1 and 2.2 are signed off at both grades, each
with its own constraints, on the same database, abstract and GDS. The table gives release 2.2.

.. list-table::
   :header-rows: 1

   * - comb pair
     - fr_fast and core_clk in the fast mode
     - constraints for the top
     - fast-mode setup slack at ss (sign-off)
   * - 180 MHz
     - 90 MHz, 11.111 ns
     - ``los_engine_fast.sdc``, ``los_engine_slow.sdc``, ``los_engine_shift.sdc``
     - +0.785 ns
   * - 150 MHz
     - 75 MHz, 13.333 ns
     - ``los_engine_fast_75mhz.sdc``, with the same slow and shift files
     - +2.021 ns (release 2.1: +2.940 ns)

The slow and shift modes and sys_clk are the same at both grades, and so are their constraint
files. The fast files differ in fr_fast's period, its 3% setup uncertainty and the bound of one
fast period on every crossing and asynchronous input (11.111 or 13.333 ns). The timing models are
written at the 90 MHz grade, and they hold at 75 MHz too, because a model's arcs and checks do not
depend on the period. The top must give the converters their input delay from the selected frame
clock, 6.0 ns at most in the fast mode at either grade, which at 90 MHz leaves the block 4.78 ns.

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
block, and must feed both ends: the block's drop figure assumes a source on every pin shape of
each rail.

The power on the bench's sustained workload is 161.4 mW at 90 MHz (SRAMs 76.8 mW at the
specification's 9.6 mW per macro, clock network 28.7 mW) and 134.8 mW at 75 MHz (SRAMs 64.0 mW at
8 mW per macro), estimates because the SRAM power rests on a typical-only model. That is 90 mA
and 75 mA per rail at 1.8 V. The static drop inside the block is 0.85 mV (0.05%) at 90 MHz and
0.71 mV (0.04%) at 75 MHz on each rail from its pins.

The specification's limit is 3% per rail (54 mV at 1.8 V), counted from the chip supply to every
cell, so the block's drop adds to the top's. We share it as follows. The block keeps at most 2%
(36 mV) from its pins, and the top keeps the pins within the other 1% (18 mV) of the supply, which
at 90 mA (90 MHz) is about 0.2 ohm from the pads to the block's pins per rail, and 0.24 ohm at
75 mA (75 MHz). The block measures 0.05%, so the top may use up to 2.95% if it keeps its own
figure within that.

Clocks
------

The chip top balances its clock pins against the insertion delays below, measured by the
project's clock script on the release 2.1 layout from each clock pin to every flop and SRAM clock
pin. They do not depend on the grade.
The core_clk figures include the SRAM clock pins, which rest on the typical-only model, and are
estimates in that part.

.. list-table::
   :header-rows: 1

   * - clock and mode
     - ss_100C_1v60: insertion / skew (ns)
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk from ``fr_fast_clk``, fast mode
     - 3.473 / 0.457
     - 1.917 / 0.272
     - 1.289 / 0.195
   * - core_clk from ``fr_slow_clk``, slow mode
     - 3.543 / 0.457
     - 1.960 / 0.272
     - 1.319 / 0.195
   * - sys_clk from ``sys_clk``, both modes
     - 2.351 / 0.055
     - 1.283 / 0.039
     - 0.856 / 0.032

The limits are 3.8 ns and 0.7 ns for core_clk and 3.0 ns and 0.5 ns for sys_clk. The block's flow
stops when the core_clk insertion at ss is over 3.70 ns in either mode, so a later rebuild keeps
at least 0.1 ns of that margin. In shift mode scan_clk clocks both domains through the same trees.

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
only if the frame clocks do. With routed delays at ss the mux's own duty-cycle distortion makes the
shortest phase 33 to 47 ps shorter than that at ss, tt and ff, before any switch as after 40 of
them (5.509 to 5.523 ns at 90 MHz and 6.620 to 6.634 ns at 75 MHz in release 2.1). A
switch waits for edges of the new frame clock, so a stopped frame clock stalls the switch, and
fr_fast must run for the core to leave reset.

Resets and modes
----------------

Both resets are active low and assert asynchronously. Each pulse must last at least 200 ns, and
either reset may be asserted alone, in which case the other domain goes on as the Interface
(Resets) gives. After ``core_rst_n`` is released the core runs in the fast mode and is ready 8 core
cycles later; until then ``pkt_in_ready`` stays low.

The mode is selected only by SELECT commands on the packet port; there is no select pin. In
functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_mode`` bypasses the reset
synchronizers and switches the clock muxes without glitch protection, so it may change only while
both resets are asserted, and ``core_rst_n`` must stay low for at least 200 ns after it falls.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of 1,157 to 1,158 flops
each on the release 2.1 layout. They shift on ``scan_clk`` at 25 MHz with ``scan_mode`` and
``scan_en`` high. In shift mode scan_clk drives both the core and the sys domains. The sys-domain flops lead
chain 0, behind a lockup latch toward the core flops, and the enable synchronizers of the clock
mux are not scanned. The release run's scan-shift simulation passed every chain on the routed
netlist, with zero delays and, from release 2.1, with the routed delays at ss, tt and ff.
From release 2.2 each chain's last flop reaches its ``scan_out`` pin through a gate enabled by
``scan_mode``, so ``scan_out`` is low whenever ``scan_mode`` is low, and the reset check on the
routed netlist includes it. In shift mode the gate adds one cell delay to the way out. In releases
1.0 to 2.1 each ``scan_out`` bit is the last flop of its chain in every mode; some chains end on
flops without a reset, so there ``scan_out`` is not defined outside scan after a reset and must not
be read.

Spare cells
-----------

From release 2.1 the block carries 910 spare cells in 130 clusters for metal-only changes after
tape-out, listed with their places in ``los_engine_spares.txt`` beside the other views. Each
cluster has a ``mux2_2``, an ``xnor2_1``, a ``nand2_2``, a ``nor2_2``, an ``inv_2``, a
``dfrtp_2`` and the ``conb_1`` that ties their inputs. Every standard cell of the block has a
cluster within 200 um. The spares are named ``spare_NNN_ROLE`` (``spare_042_mux``, for example),
fixed since the floorplan, on no scan chain and no clock tree, and their outputs are open. The
flop's data, clock and reset are tied low, so its Q is 0 and it draws no switching power. The
spares are in the hand-off netlists and the GDS, and they change nothing at the pins. The
sign-off structure check ran on the netlist with all 910 spares and found nothing to report about
them (no constant output, unread input or undriven net), so the configurations need no entry for
them.

A metal-only change takes the nearest cluster that has the cells it needs: the mux for a mux
bit, the XNOR with the NAND or NOR for a comparator bit, the flop with the XNOR, NAND and inverter
for a counter bit, the NAND or NOR for an enable, the inverter for a polarity, and the flop for a
register with reset. The change disconnects the chosen cells' inputs from the tie nets
(``spare_NNN_hi``, ``spare_NNN_lo``), clears their dont_touch mark, connects their inputs and
output to the function's nets and routes only those nets, so that no cell moves and the base
layers stay as they are. A flop that is used takes its clock and reset from the nearest nets of
its domain and stays outside the scan chains. Its build runs the spare check with ``SPARE_USED``
set to the spares it uses, so that every other spare is still held to the floorplan. Release 2.2
is such a change: it uses 42 spares (14 ``mux2_2``, 14 ``nand2_2``, 13 ``inv_2`` and one
``nor2_2``) from 15 clusters, and the spare list beside its views marks them ``used``; 738 of the
780 spare gates are left, with all the flops and XNORs. Its [frozen] table keeps the base layers,
the placement and the clock tree, none of which a used spare changes, so it names no spare under
``except``.

Three points to expect. Flat timing at the top lists the 130 spare flops' clock pins as
unclocked, since their clocks are tied low. A counter bit with its own hold and clear, such as
track_loop's ``lost_count``, needs the cluster's mux and NOR as well as the flop, XNOR, NAND and
inverter, so it takes a whole cluster. A metal-only change cannot add an antenna diode, so an
antenna fault on a new wire can only be cured by moving the wire to another layer.

Estimates
---------

The SRAM macros have a typical-only Liberty model. These figures rest on it and are estimates:
every timing path through a macro, the arrivals and slews at the SRAM clock pins and the core_clk
insertion and skew that include them, the slews at the SRAM input pins, the 8 mW per macro, and
the power, current and drop figures built on it. The block's ports are all registered, so no arc
of its timing models passes through a macro.
