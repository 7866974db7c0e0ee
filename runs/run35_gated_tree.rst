Run 35: first layouts with clock gates
======================================

Trial layouts of release 3.0's first RTL (132 clock gates, 3,512 registers behind them) with the
clock tree script as it stood, each through the tree stage, and the last one to the final stage.
The figures are the tree stage's placement estimates at ss unless said otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - gates in the tree
     - latest sink (ns)
     - finding
   * - a
     - gate clock pins among the stock tree's sinks, stock tree under each gate, ``sdlclkp_1``
     - 4.59 (insertion), skew 3.6
     - a gate adds two levels to its registers; 120 gated nets had no tree before the script listed them
   * - b
     - gates on the branch net, stock tree under each gate
     - 3.96
     - the stock builder put a root buffer, a second level and leaves under a gate of 32 registers
   * - c
     - as b, one level of hand-placed leaf buffers under each gate
     - 4.56
     - one gate stood 900 um from its registers (the placer put it by its enable), with a slew of 1.36 ns
   * - d
     - as c, each gate moved to the centre of its registers first
     - 3.43
     - the active copy's one gate over 68 registers spread across the core set the latest sink (3.48)
   * - e
     - as d, the active copy split in three parts by destination
     - 3.46
     - the slot flag gates set the latest sink: their clock pins see a 0.63 ns edge at the end of the branch wire, so the gate takes 0.66 ns
   * - f
     - as e, gates on the tap buffer's net
     - 3.72
     - the tap buffer's delay comes on top, and the gates gain less than it costs
   * - g
     - as e, ``clkbuf_16`` leaves instead of ``clkbuf_8``
     - 3.43
     - final stage: insertion 3.948 ns at ss in the fast mode, over the flow gate of 3.70; the stage stops

Release 2.2's tree estimate was 3.18 ns and its final insertion 3.543 ns. The gated registers still
arrive 0.2 to 0.5 ns after their ungated neighbours. Next: drive the gates from a strong buffer
placed beside them on the branch, or give the gated groups branches of their own from the hub, and
judge each at the tree stage before routing. Nothing of release 3.0 has been signed off.
