Integration notes
=================

``los_engine`` is a hard block in sky130hd, a 3:2 rectangle of about 3,060 by 2,040 um that holds
eight SRAM macros and the ranging logic. Its converter inputs are on the west edge, its packet
port on the north edge and its test pins on the south edge. The core clock is built inside the
block from two frame clocks that enter at the SW corner, and the packet side runs on ``sys_clk``
from the north. Every port is registered at the block edge. The measured outline, insertion delays,
drop and chain lengths are listed in the README's targets table.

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
     - constraints of one mode, to be read alone by the top
     - one mode, written at tt_025C_1v80
     - ``write_sdc`` in the mode's session at the typical corner, from the constraints less
       ``set_driving_cell``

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

Pins and sides
--------------

.. list-table::
   :header-rows: 1

   * - side
     - ports
   * - west, south half
     - ``adc_tgt_data[47:0]``, ``adc_ref_data[47:0]``
   * - SW corner
     - ``fr_fast_clk``, ``fr_slow_clk``, ``scan_clk``, ``core_rst_n``
   * - north, above the west end
     - ``sys_clk``, ``sys_rst_n``, ``pkt_in_*``, ``pkt_out_*``
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

The converter buses should be routed from the converters to the west edge without logic, and the
frame clocks kept short, because both clocks and the converter data share the SW corner.

Clocks
------

The block states its core_clk insertion delay, from the ``fr_fast_clk`` or ``fr_slow_clk`` pin to
the flops and SRAM clock pins, and its sys_clk insertion delay from the ``sys_clk`` pin. The
limits are 3.8 ns and 3.0 ns, and the measured figures are in the README's targets table. The
chip top balances its clock pins against these figures.

Port budgets count from the mean clock arrival at the block's registers. For the converters, the
input delay of 6.0 ns in the fast mode and 9.0 ns in the slow mode (1.0 ns minimum) is taken from
the selected frame clock as it arrives at the block's capture registers, that is the pin arrival
plus the stated insertion delay. The packet port's 6.4 ns input and output delays are measured the
same way from sys_clk. The top's registers that talk to the packet port must be balanced to that
arrival.

Both frame clocks must run continuously with a duty cycle close to 50%. The glitch-free mux keeps
every core_clk phase at least half the fast period (6.67 ns) only if the frame clocks do. A switch
waits for edges of the new frame clock, so a stopped frame clock stalls the switch, and fr_fast
must run for the core to leave reset.

Supplies and IR drop
--------------------

The block has one supply pair, ``VPWR`` and ``VGND``, with its grid on met4 and met5 and a ring
at the block edge. The top feeds the ring from its own met4 and met5 grid on all four sides. The
block's drop analysis places its sources on the ring, so a feed from one side only would add a
drop that the block's figures do not show. The block draws about 60 mA per rail at 75 MHz, an
estimate.

The specification's limit is 3% per rail (54 mV at 1.8 V), counted from the chip supply to every
cell, so the block's own drop adds to the top's. We share it as follows. The block is designed for
at most 2% (36 mV) from its ring, and the top keeps the ring within the remaining 1% (18 mV) of the
supply, which at 60 mA is about 0.3 ohm from the pads to the ring per rail. If the block's measured
drop (README's targets table) comes out above 2%, the top's share is whatever is left of the 3%.

Resets and modes
----------------

Both resets are active low and assert asynchronously. Each pulse must last at least 200 ns, and
either reset may be asserted alone. What each one does to the other domain is given in the
Interface, section Resets. After ``core_rst_n`` is released the core runs in the fast mode, and it
is ready 8 core cycles later. Until then ``pkt_in_ready`` stays low.

The mode is selected only by SELECT commands on the packet port, and there is no select pin. In
functional use ``scan_mode`` and ``scan_en`` are held low. ``scan_mode`` may change only while both
resets are asserted, because its clock muxes have no glitch protection and it bypasses the reset
synchronizers.

Scan
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced within 10%. They
shift on ``scan_clk`` at 25 MHz with ``scan_mode`` and ``scan_en`` high, and the scan ports have
12.0 ns input and output delays on scan_clk. In shift mode scan_clk drives both the core and the
sys domains. The sys-domain flops lead their own chain, behind a lockup latch toward the core
flops, and the enable synchronizers of the clock mux are not scanned. Chain lengths are in the
README's targets table.

Estimates
---------

The SRAM macros have a typical-only Liberty model. Every timing path through a macro, the
arrivals at the SRAM clock pins, the macro power of 8 mW each and the drop and current figures
built on it are therefore estimates. The block's ports are all registered, so no arc of the
block's Liberty views passes through a macro, but the stated core_clk insertion delay includes the
SRAM clock pins and is an estimate in that part.
