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

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - full layout with the SRAMs merged, pin shapes on both the pin and drawing datatypes
   * - LEF
     - abstract with signal pins on met1 to met4, ``VPWR`` and ``VGND`` pins on the met4 and met5
       ring, and obstructions over the rest
   * - Liberty
     - one view per corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) and functional mode (fast,
       slow), each written with only that corner loaded
   * - netlist
     - routed Verilog with power pins, scan chains stitched
   * - SPEF
     - one per corner, with the RC of that corner (max, nominal, min)
   * - SDC
     - one per mode: ``fast``, ``slow`` and ``shift``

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
