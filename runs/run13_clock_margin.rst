Runs 13 to 17: core clock insertion margin
==========================================

Run 12 signed off with the core clock insertion at ss 7 ps under the specification's 3.8 ns in the
slow mode (3.793 ns), and the review of later changes asked for 3.70 ns at most. These runs found
the cause, changed the tree and added a gate that stops the flow above 3.70 ns. Each ran the flow
from synthesis to GDS on 8 threads, about two minutes, in a build folder of its own.

Cause
-----

The latest pin of run 12 was the read clock of the far north-east SRAM. Its path at ss in the
slow mode, from the routed database with the sign-off parasitics::

    clock_trunk_0/Y                     clkinv_16  cap 0.499  slew 0.531  delay 0.482
    clock_trunk_hub_3/Y                 clkinv_8   cap 0.111  slew 0.257  delay 0.380
    clock_branch_sram_2362_1585/X       clkbuf_16  cap 0.462  slew 0.642  delay 0.541
    clock_tap_sram_2362_1585/A                                slew 1.103  wire  0.441
    clock_tap_sram_2362_1585/X          clkbuf_16             slew 0.156  delay 0.620
    clkbuf_leaf_0_..._out/X             clkbuf_16             slew 0.104  delay 0.282
    ...bank_tgt.memory.macro/clk1

One clkbuf_16 at the central tap drove 2.5 mm of wire to the macro: 0.44 ns in the wire and a
1.1 ns edge at the far end, which cost the tap buffer another 0.3 ns. Every other branch was then
padded by the ECO's balance to within 0.2 ns of this one, so the whole tree followed it. The
shift-mode hold repair moved the tree by a further 30 ps, because its legalization shifted clock
buffers and their nets were routed again.

Runs
----

Run 13 put clkbuf_16 repeaters every 800 um on long branches. Each repeater costs about 0.3 ns at
ss, more than the wire it saves, and insertion rose to 4.275 ns. The new gate stopped the flow::

    FAIL core_clk_fast_ss_100C_1v60_insertion_ns 4.275 3.70
    FAIL insertion gate fast: over 3.70 ns

Run 14 used pairs of clkinv_16 every 1,500 um instead, which restore the sense at half the delay,
and let the SRAM tap drive the macro's clock pins with no stock buffer. Insertion fell to 3.497 and
3.555 ns, but one buffer still served both clock pins of a macro, which lie on opposite sides about
a millimetre apart, and those pins saw 0.408 ns of slew at ss.

Run 15 gave each SRAM clock pin a tap of its own beside it (0.080 ns of slew at ss). Its far
branch now ran to the macro's far corner, 3 mm from the tap, through the bank inverter and four
repeaters, and set the tree at 3.602 and 3.659 ns.

Run 16 let a branch of 1,500 um or more skip the bank: it takes the trunk's end and an odd number
of clkinv_16 at equal steps, so the bank inverter's 0.45 ns is saved where the wire is long.
Every ECO legalization now also holds the cells that were there before the edits in place, so that
only new and resized cells move. The shift-mode hold repair then left insertion exactly as the ECO
made it::

    eco       core_clk_fast_ss_100C_1v60_insertion_ns 3.505   slow 3.561
    eco_shift core_clk_fast_ss_100C_1v60_insertion_ns 3.505   slow 3.561
    final     core_clk_fast_ss_100C_1v60_insertion_ns 3.506   slow 3.562

A partial sign-off run on it (clocks, slack, electrical, sdc, constrained, exceptions) passed every
item, with the SRAM inputs now held to 0.5 ns in the macro's timing view::

    PASS  electrical   28 of 28 items passed
    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    figures: setup_slack_ns=0.73448 hold_slack_ns=0.1545 timed_endpoints=69488 excepted_endpoints=10222

The same view on run 12's layout had failed 210 SRAM input pins at ss, the worst at 1.139 ns
(``din0[17]`` of a reference bank).

Run 17 is run 16's flow on the RTL with the loop's new reset gains and recovery: 3.483 and
3.548 ns. The tree now has 17 branches with one repeater and one with three.

Before and after
----------------

Figures from the flow's final report (slow and fast corners, fast mode) and from the own clock
script at ss; run 12's are from its sign-off record.

.. list-table::
   :header-rows: 1

   * - run
     - setup / hold (ns)
     - core_clk insertion at ss, fast / slow (ns)
     - skew at ss (ns)
     - worst SRAM input / clock pin slew at ss (ns)
     - cells placed / final
   * - 12
     - +1.060 / +0.142 (sign-off)
     - 3.746 / 3.793
     - 0.409
     - 1.139 / not measured
     - 39,114 / 40,863
   * - 13
     - +0.803 / +0.154
     - 4.275 / not run (gate)
     - 0.440
     - not measured
     - 38,550 / 41,124
   * - 14
     - +0.763 / +0.156
     - 3.497 / 3.555
     - 0.422
     - 0.350 / 0.408
     - 38,550 / 40,003
   * - 15
     - +0.436 / +0.153
     - 3.602 / 3.659
     - 0.373
     - 0.336 / 0.080
     - 38,550 / 40,327
   * - 16
     - +0.514 / +0.161
     - 3.506 / 3.562
     - 0.466
     - 0.350 / 0.080
     - 38,550 / 40,370
   * - 17
     - +0.643 / +0.164
     - 3.483 / 3.548
     - 0.459
     - 0.364 / 0.082
     - 38,342 / 39,928

Runs 13 to 17 have the fixed outline and the SRAM view with 0.5 ns input limits, which changed the
placement repair and the placed count from 39,114 to 38,550. The skew rose from about 0.4 to
0.46 ns because the ECO's balance buffers now come in steps of up to 0.47 ns; it stays under
0.7 ns.

A whole ``make signoff`` on run 17's sources, from a copy of the working tree, passed every check
but the record, whose figures still held run 12's (cell area 507,000 against 496,700 um2,
excepted endpoints 10,240 against 10,208, setup slack +0.774 against +1.060 ns), and every own
check passed. It took 35.6 minutes, of which DRC took about 11::

    FAIL  record       13 of 16 items passed, 0 s
    SIGNOFF FAIL los_engine (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Power on that layout was 131.5 mW (SRAMs 64.0 mW, clock network 22.7 mW, estimates), against
130.4 mW on run 12. Runs 13 to 16 were not signed off whole, and their power was not run.
