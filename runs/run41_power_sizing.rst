Run 41: sizing for power, a trial on release 3.0
================================================

Release 3.0 leaves its paths with slack as timing repair sized them. The trial asks how much logic
power the slack can buy back: a scratch clone at 47cd473 (layout identical to release
3.0, final DEF 5ce69300...) with one extra step in the tree stage, after the setup repair and
before the hold repair, and nothing else changed. The step is the resizer's power recovery, which
trades setup slack for smaller cells, with the stage's power estimate before and after::

    report_power -scene slow
    repair_timing -recover_power 100
    report_power -scene slow

The first tries added ``-setup_margin 0.8`` and ``-setup_margin 0.5`` to the recovery. Only the 90
MHz configuration was judged, with sign-off's power and slack checks alone (``--only
power,slack``).

With a setup margin of 0.8 ns or 0.5 ns kept, the recovery resized no cell: the tree stage's
worst setup slack is 0.818 ns, and the step's table shows no move kept. With no margin it resized
1,599 cells (574 smaller, 1,025 larger) and rebuilt 301 cones of logic, and the tree stage's worst
slack fell from 0.818 to 0.191 ns. That layout was routed to the end (final DEF MD5 74c3bc02...).

.. list-table::
   :header-rows: 1

   * - figure, 90 MHz, sign-off
     - release 3.0 (run 40)
     - power recovery, no margin
   * - power on the workload
     - 141.35 mW
     - 141.29 mW
   * - logic power, ``power_mw - macro_power_mw``
     - 64.56 mW
     - 64.50 mW (-0.1%)
   * - clock network / registers / other logic
     - 22.90 / 27.06 / 14.60 mW
     - 22.97 / 27.04 / 14.49 mW
   * - setup at ss, fast / slow / shift mode
     - +0.542 / +3.919 / +1.471 ns
     - +0.327 / +2.631 / +1.058 ns
   * - hold, worst corner
     - +0.144 ns
     - +0.125 ns

The recovery saved 0.06 mW of 64.56 and took 0.215 ns of the 90 MHz margin. The tree stage's own
estimate, with the flow's default activity, showed the same: combinational power fell from 32.6
to 32.2 mW of 80.4 mW. The clock network and the registers, 50 of the 64.56 mW on the workload, do
not change with data-path sizing, and which cells of the remaining 14.6 mW carry the most power was
not analysed. Sizing for power is not taken into the flow.
