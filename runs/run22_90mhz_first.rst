Run 22: release 1.1 at 90 MHz, and the first 90 MHz layouts
============================================================

We first read release 1.1's final database (the ECO layout of the release run, final DEF MD5
fc081574...) with the 90 MHz constraints, fast mode, at ss, with the parasitics that the release
run's sign-off extracted from it, using ``flow/grade_timing.tcl`` (``MODE=fast GRADE=90``).
Nothing was rebuilt for this. A first reading had paired a development database with parasitics
of another layout (561 nets of the file missing in the database, review row 24) and was thrown
away. The worst path is the ECO's copy of the FIFO's write-accept logic, and the 1.0 worst path,
the peak fit's accumulator, follows::

    grade timing: mode fast grade 90
    worst slack max -1.492
    tns max -180.800
    u_result_fifo.u_rd_pointer_sync ... -> u_result_fifo.memory_q[..][29]   -1.49
    u_fit_path.u_peak_fit.accum_w_negative$_DFFE_PP0P_/Q ... u_fit_path.u_peak_fit.g_fit_ch[1].s2[23]$_DFFE_PP_/D   -1.19

473 endpoints fail, all inside core_clk. Each group's cause and fix is in the Microarchitecture
(Timing at 90 MHz). Apart from the copied FIFO cone, the worst paths are ripple chains of full
adders, 0.8 to 1.0 ns each at ss, that synthesis built for the 13.333 ns clock. The far banks'
half-cycle reads keep +1.53 ns, the converter inputs +3.41 ns, the packet port +4.66 ns. In the
shift mode the reset bound of 11.111 ns is the worst path at +0.34 ns.

The first layout (run 22a) rebuilt the same RTL from synthesis with the 90 MHz constraints and the
release's flow settings. Every group met (+0.263 ns at the end of the flow), but the pin placer
had moved the converter and packet pins to suit the new netlist, and the new abstract check failed
on it::

    FAIL abstract: pin adc_ref_data[45] shapes differ (1 against 1, first [('met3', 0.0, 1009.31, 0.8, 1009.61)] on the west edge, reference [('met3', 0.0, 969.87, 0.8, 970.17)])
    ABSTRACT COMPARE FAIL: 144 differences

The floorplan now draws every signal pin from the released abstract. Drawn with the pin command,
the north pins came out 2 to 5 nm off, because it rounds a pin's length to an even number of
database units (70 differences, run 22b). Drawn as the abstract's rectangles, the check passed
(run 22c), with the routed worst slack at -0.046 ns in the flow's report and +0.229 ns in a
whole sign-off run at commit 896bb11 (``build/signoff/probe90``). The worst slack moved by up to
0.7 ns between runs 22a to 22c, which differ only in pin positions.

Placement lost 0.47 and 0.75 ns of worst slack to the routed result in runs 22c and 22a, with the
placed repair aimed at -0.57 ns. Two settings were tried side by side on 4 threads each: the
placed repair at +0.5 ns with the later repairs at +0.1 ns (run 22d), and +0.3 ns with +0.2 ns
(run 22e). Run 22d met setup but took the slow mode's insertion to 3.712 ns, over the flow's
3.70 ns gate, so the flow stopped before the GDS. Run 22e met both, and its settings went into
``flow/settings.tcl`` (commit 6363d28). Run 23 repeated it on 8 threads with the same final DEF
(MD5 b7a3f6d9...).

.. list-table::
   :header-rows: 1

   * - run
     - pins
     - placed target / later repairs (ns)
     - placed WNS (ideal clocks)
     - routed WNS / hold (flow, ns)
     - core_clk insertion at ss, fast / slow (ns)
     - cells placed / final
   * - 1.1 at 90 MHz
     - released
     - -
     - -
     - -1.492 (sign-off parasitics) / +0.556
     - 3.532 / 3.590
     - - / 42,062
   * - 22a
     - chosen by the placer
     - -0.57 / 0
     - +1.008
     - +0.263 / +0.153
     - 3.587 (slow)
     - 40,774 / 42,464
   * - 22c
     - released, drawn exactly
     - -0.57 / 0
     - +0.427
     - -0.046 / +0.154 (+0.229 sign-off)
     - passed the gate
     - - / -
   * - 22d
     - released
     - +0.5 / +0.1
     - +0.730
     - +0.508 / +0.155
     - 3.646 / 3.712, stopped
     - 41,319 / 43,006
   * - 22e, 23
     - released
     - +0.3 / +0.2
     - +1.185
     - +0.608 / +0.153
     - 3.571 / 3.632
     - 40,982 / 42,560

Not checked in run 22: runs 22a to 22e were judged on the flow's report only, but for the whole
sign-off run on run 22c's layout.
