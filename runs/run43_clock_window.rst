Run 43: fence branches and the routed clock window, first layouts of release 3.1
=================================================================================

Release 3.0's core clock had 0.674 ns of skew at ss against the specification's 0.7 ns, its worst
half-cycle read +1.070 ns and its 90 MHz setup +0.542 ns (run 40). Run 43 is the series of
layouts that built the plan of the Microarchitecture's Clock tree balance, each from the tree
stage on (the placement is byte for byte release 3.0's), on the mainline build at 8 threads. The
trials that decided something, in order:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result at ss, fast mode, flow's extraction
   * - a
     - a branch for each fence; the ECO pads branches and gates timed after each buffer
     - insertion 4.053 ns, skew 0.763 ns: 231 buffers, because the timer priced each new net
       without its wire and every step looked too small
   * - b
     - rounds, each routed and extracted again, one 0.3 ns step assumed
     - insertion 3.863 ns: a gate branch and its gates moved in the same round, and single moves
       rose up to 0.69 ns
   * - c
     - moves past the latest undone in the next round
     - skew 0.524 ns: 13 moves undone in one round, most of them a branch and its gate together
   * - d
     - graded moves (tap size, buffers), no gate moving with its branch
     - skew 0.426 ns, insertion 3.612 ns, but lane 2's target fence 0.011 ns before its clk1 and
       lane 3's target read +1.167 ns
   * - e
     - read clocks bounded 0.2 ns under their fence, fences aimed within 0.1 ns of the latest;
       sinks counted at registers and macros only (an antenna load inverter on a clock net had
       stopped the script)
     - skew 0.422 / 0.423 ns, fences +0.204 ns or more, read +1.408 ns or more, setup +0.834 ns
   * - f
     - sign-off trial (timing, power and drop at 90 MHz) of trial e with the routed setup repair
       at +0.9 ns
     - setup +1.076 ns, but electrical failed (101 scan enable pins at 1.594 ns of slew) and hold
       was +0.078 ns (lane 2's reference fence, ``a_points[12]`` to ``r_points[12]``)
   * - g
     - both setup repairs take out no buffers; routed hold repair to +0.13 ns; a tap's slew kept
       under 0.35 ns; the ECO always extracts its own wires
     - skew 0.500 ns, one read clock (lane 2's target) 0.07 ns before the window with no move small
       enough for its room
   * - h
     - a ``clkbuf_8`` ahead of a tap as a finer move, routed setup repair at +0.9 ns again
     - skew 0.474 / 0.474 ns, insertion 3.611 / 3.669 ns (fast / slow), final DEF MD5 8570c63f...

Cause of the first failures. The routed balance cannot judge a move in the same session: a new
buffer's nets carry no parasitics until they are routed and extracted, and legalization puts the
buffer up to 50 um from its driver. So each round routes and extracts, and the next round measures
what each move gave and undoes a move that overshot. A buffer ahead of a branch driver gave 0.31
to 0.34 ns, one ahead of a gate 0.21 ns, and a tap one size down 0.12 ns; the window is 0.45 ns, so
the smaller moves are what fits a branch already near the latest.

Cause of the slew failure. With the fence branches, the tree stage's setup repair (which runs only
where setup misses after the tree) met two failing endpoints and took out 805 buffers, among them
most of the scan enable's tree: the timer holds ``scan_en`` constant in the fast mode, so it saw no
slew on it. 96 scan enable pins were left on one ``buf_8``. With buffer removal off, sign-off's
electrical check passes.

Sign-off trials of trial h (``--only timing,power,ir`` at 90 MHz, ``--only slack,power`` at
75 MHz), against release 3.0 (run 40)::

    los_engine_90mhz: PASS power, parasitics, corners, electrical, slack, clocks, constrained, sdc, exceptions, ir
    figures: power_mw=142.32 period_ns=11.111 setup_slack_ns=1.0404 hold_slack_ns=0.12228
    los_engine: PASS slack, power
    figures: power_mw=118.9 period_ns=13.333 setup_slack_ns=3.1954 hold_slack_ns=0.12228

.. list-table::
   :header-rows: 1

   * - figure, ss unless stated
     - release 3.0 (run 40)
     - trial h
   * - core_clk skew, fast / slow mode (clock script, flow's extraction)
     - 0.674 / 0.674 ns
     - 0.474 / 0.474 ns
   * - core_clk insertion, fast / slow mode
     - 3.546 / 3.603 ns
     - 3.611 / 3.669 ns
   * - fences against their clk1, earliest register (lanes 0 to 3, reference then target)
     - -0.042, -0.047 / -0.064, +0.046 / -0.000, -0.264 / +0.012, -0.008 ns
     - +0.283, +0.321 / +0.251, +0.332 / +0.321, +0.381 / +0.266, +0.247 ns
   * - half-cycle read estimate, same order
     - 1.348, 1.356 / 1.149, 1.491 / 1.206, 1.070 / 1.157, 1.198 ns
     - 1.668, 1.682 / 1.418, 1.641 / 1.522, 1.769 / 1.408, 1.385 ns
   * - setup at 90 MHz, fast / slow / shift mode (sign-off)
     - +0.542 / +3.919 / +1.471 ns
     - +1.040 / +3.919 / +1.697 ns
   * - setup at 75 MHz, fast / slow / shift mode (sign-off)
     - +2.697 / +4.056 / +3.693 ns
     - +3.195 / +4.118 / +3.919 ns
   * - hold, worst corner (sign-off, ff)
     - +0.144 ns
     - +0.122 ns
   * - logic power, 90 / 75 MHz (``power_mw - macro_power_mw``)
     - 64.56 / 54.08 mW
     - 65.53 / 54.89 mW
   * - clock network / registers / other logic at 90 MHz
     - 22.90 / 27.06 / 14.60 mW
     - 23.57 / 27.07 / 14.89 mW
   * - hold buffers of the routed ECO
     - 508
     - 1,418
   * - clock balance moves of the routed ECO
     - 47 buffers
     - 78 buffers, 51 taps one size down, 5 moves undone

Worst paths, trial h, at ss. Fast mode at 90 MHz: ``u_fit_path.wr_valid_q[0]`` to
``u_fit_path.u_peak_fit.pair_value[35]`` and its neighbours, +1.040 ns (sign-off). Without the
routed repair at +0.9 ns that path ended at +0.809 ns. Stage M of lane 1's reference fence, the
worst of release 3.0, now starts and ends under one tap. Hold at ff, every mode: the paths from
the A stage into the fences (lane 2's reference fence first), +0.122 ns.

What the balance cost: 0.97 mW of logic power at 90 MHz (+1.5%), 0.67 mW of it in the clock
network, and 910 more hold buffers than release 3.0's routed ECO, nearly all on paths into the
fences, whose clock now comes up to 0.45 ns after the A stage's. Both stay well under the power
goals (71.9 and 60.2 mW).

Not checked here: the bench, equivalence, DRC, LVS and the own tests, which the record run (run
44) and the release run make. The read clock of lane 2's target macro ends 0.035 ns before the
window's start, because the finer move overshot its bound to the fence; the skew gate still holds
with 0.026 ns to spare. The fence aim (within 0.10 ns of the latest) is a best effort and was not
met by every fence.
