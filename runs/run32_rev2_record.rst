Run 32: metal revision 2 recorded
=================================

``make eco-signoff ECO_SIGNOFF_FLAGS=--record`` at d69168d, on the release 2.1 database of the
development build (its final DEF repeats release 2.1's, run 30). The stage rebuilt the revision's
layout because its constraints had changed, and the final DEF came out byte for byte as in run 31c
(MD5 5bfeaa696ca237d9e5b9a27d8658ae14), so the stage repeats. Both revision configurations passed
the whole sign-off, and the figures of this run are the revision's record in ``signoff.csv``.

Run 32a, the first whole run at 7037004, failed in two ways, each mended in d69168d:

- The exceptions check at both grades: "2 of 22 exceptions match no path in any mode:
  set_max_delay at constraints/los_engine.sdc:199, set_false_path at constraints/los_engine.sdc:201".
  These bound the paths to ``scan_out`` in the functional modes, where the gate now holds the pins
  at a constant. The revision's constraints are the release's without them, written by make.
- Two faults at 90 MHz could not be judged: the floorplan check failed on the clean copy ("chain 0
  breaks after u_result_fifo.memory_q[14][31] with 0 successors", the same for every chain), since
  it did not pass the chain through the new gate, and the spare fault looked for a name that make
  also echoes. The check now passes a chain through a spare gate whose other input comes from
  scan_mode and fails when it does not (seen on a copy with chain 0's gate fed from the read
  enable); the fault looks for ``FAIL spare_connections``.

The 90 MHz configuration, excerpt::

    PASS  frozen       11 of 11 items passed, 407 s
    PASS  antenna      1 of 1 items passed, 598 s
    PASS  electrical   28 of 28 items passed, 911 s
    PASS  slack        69 of 69 items passed, 912 s
    PASS  exceptions   3 of 3 items passed, 1114 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 1944 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       7 of 7 items passed, 313 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS los_engine_rev2_90mhz: 31 passed; not applicable: rebuilt, levels, record

The 75 MHz configuration::

    SIGNOFF PASS los_engine_rev2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change in base_layers, placement, clock_tree, ports, pins, pin_order,
outline and the met4, via3, met5 and via4 layers, and the goals held: cells added, removed, moved
and resized 0, nets rerouted 95 (at most 95). The mutant check caught 27 of 30 and 17 of 20 at
both grades, the same six survivors as release 2.1, none in the changed logic; coverage stayed at
98.57% of lines and 96.95% of branches.

The own checks of the revision (``make signoff`` of the ECO build, 15 steps, all passed)::

    PASS views 106 s
    PASS equivalence-routed 27 s
    PASS signoff-run 2274 s
    PASS check-abstract 0 s
    PASS check-floorplan 2 s
    PASS check-spares 7 s
    PASS check-read-margin 5 s
    PASS check-clocks 20 s
    PASS test-scan-shift 1 s
    PASS test-x-after-reset 1 s
    PASS signoff-clock-switch 607 s
    PASS test-clock-switch-sdf 205 s
    PASS test-scan-shift-sdf 132 s
    PASS test-x-after-reset-sdf 95 s
    PASS exception-counts 10 s

Run 32a's make was still running its own checks when this run started, and wrote the lines of its
last five steps (all PASS) into the same summary file, which is why that file counts 20; the
fifteen above are this run's. Figures: the routed netlist proved equal to the patched RTL by the
equivalence checker (scan outputs removed, ``scan_en`` held at 0); core_clk insertion at ss
3.475 ns fast and 3.544 ns slow (2.1: 3.473 and 3.543), skew 0.457 ns; sys_clk 2.351 ns, skew
0.055 ns; the half-cycle read estimate +1.132 ns at the worst macro, as in 2.1; the clock switch
check 5.556 and 6.667 ns on the RTL and the zero-delay netlist, and with routed delays 5.513,
5.509 and 5.523 ns at 90 MHz and 6.624, 6.620 and 6.634 ns at 75 MHz (ss, tt, ff), as in 2.1; the
scan shift through all 8 chains in 2,332 cycles without delays and at ss, tt and ff; the reset
check at ss, tt and ff with ``scan_out`` checked (``SCAN_OUT_GATED=1``): "X AFTER RESET PASS: 28
result words, no unknown control output". The abstract check passed against release 1.x's, and the
spare check passed with the 42 used spares listed and failed with one left out (fault
``used_spare_unlisted``).

Spares used, by type and cluster (``eco_spares/spares_bound.txt``):

.. list-table::
   :header-rows: 1

   * - gates
     - cells
     - clusters
   * - ID decode, ID bits 0 and 1
     - 2 ``mux2_2``, ``inv_2`` and ``nor2_2``
     - 016, 024
   * - STATUS read, two NANDs
     - 2 ``nand2_2``
     - 016, 024
   * - count bits 0 to 7 (and)
     - 4 ``mux2_2``, 4 ``nand2_2`` with 4 ``inv_2``
     - 025, 004, 009, 030
   * - scan mode buffers, one per chain
     - 8 ``inv_2`` with 8 ``nand2_2``
     - 018, 028, 048, 067, 082, 094, 109, 118
   * - scan output gates, one per chain
     - 8 ``mux2_2``
     - 018, 028, 048, 067, 078, 094, 109, 118

What the mix lacked, for the next base-layer revision: a buffer, so scan mode took an inverter
and a NAND per chain and the STATUS read two NANDs, and drive above 2, so the farther STATUS NAND
drives its 0.6 mm net to the revision's worst slew, 1.449 ns against 1.5 ns; an AND, so each and
gate took a mux with a tie or a NAND and an inverter. The XNORs and flops went unused.

Nets rerouted: 95, of which 42 are new (gate outputs and the nets inside a two-cell way), 30 the
ties of the 15 clusters, 8 the count bits, 6 the register file's decode and read data nets, 8 the
chain ends and 1 the buffered scan mode; 4 chain ends keep their release wiring and get a branch.
Layers that changed, as the frozen check reports them: none of met4, via3, met5 and via4, and no
cell; the changes are on met1 to met3 and their vias.

Before and after, sign-off figures at ss (setup) and ff (hold), run 30 against this run:

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 at 90 MHz
     - 2.2 at 90 MHz
     - 2.1 at 75 MHz
     - 2.2 at 75 MHz
   * - setup, fast mode
     - +0.785, ``mapper.delay_slot1[28]`` to ``arbiter.access_tag[0]``
     - +0.785, the same path
     - +2.940, the same path
     - +2.021, ``packet_port.parse_state_q[0]`` to ``config_regs.bad_count_q[7]``
   * - setup, slow mode
     - +3.950, the clock mux's fast leg synchronizer
     - +2.021, ``parse_state_q[0]`` to ``bad_count_q[7]``
     - +4.203, ``pkt_out_ready`` to ``pkt_out_data[29]``
     - +2.021, ``parse_state_q[0]`` to ``bad_count_q[7]``
   * - setup, shift mode
     - +1.947, recovery from ``core_rst_n`` to ``bank_ref.wr_row[6]``
     - +1.941, the same path
     - +4.169, the same path
     - +4.163, the same path
   * - output hold on ``scan_out``, shift mode, ss
     - +1.413 at ``scan_out[1]``
     - +1.782 at ``scan_out[4]``, the gate's delay added
     -
     - 
   * - hold, every mode
     - +0.116, ``bank_ref.wr_row[8]`` to ``read_data[0]``
     - +0.116, the same path
     - +0.116
     - +0.116
   * - power on the workload
     - 161.43 mW
     - 161.43 mW
     - 134.85 mW
     - 134.85 mW
   * - DRC, LVS, antennas, router checks
     - none
     - none
     - none
     - none
   * - wire, vias
     - 3,711,636 um, 447,840
     - 3,723,717 um, 448,785
     - the same layout
     - the same layout
