Runs 10 to 12: whole sign-off
=============================

Three whole runs of the sign-off command took the layout from its first full pass to SIGNOFF PASS.
Each ran on the routed layout of the flow at the commit named, in the fast, slow and shift modes at
ss, tt and ff. A whole run takes about 25 minutes on 8 to 12 cores, most of it KLayout DRC.

Run 10, commit 28be705 (fit half-width 1, first tree)
-----------------------------------------------------

25 checks passed; mutants, drc, clocks, electrical and record failed::

    FAIL  electrical   24 of 28 items passed
        fail slew/fast/ss_100C_1v60: 7 pins over; worst _27898_/S 2.542 ns (at most 1.5)
        fail port_buffers: 100 ports meet logic with no buffer or pad between: adc_ref_data[0], ...
    FAIL  clocks       18 of 24 items passed
        fail tree/fast: fr_fast_clk, fr_slow_clk: drives 3 registers with no tree between
        fail slew/fast/tt_025C_1v80: 186.1 ps (at most 150), ...u_fast_sync.stage2_q$_DFF_PN0_/CLK; 1036 of 9177 pins over
    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 6 of 'npc.2 : min. npc spacing ...' at (651.44, 1353.40) in los_engine, ...

The slew failure was scan_mode: it is held by case analysis in every mode, so repair skipped it,
and one unbuffered net ran to the test muxes at both ends of the die. The ports had no buffers
because the flow never inserted them. The clock mux's leg registers hung on the frame clock pins
with no tree, and the stock leaves were too weak for 150 ps at tt. The npc.2 markers stood beside
tie cells. Fixes: port buffers and a buffer tree for scan_mode at placement, with the case analysis
restored before timing repair (without that, repair timed the test clock paths as functional ones
and the placed count rose from 37,975 to 46,383); a buffer for the leg registers at each frame
clock pin; a 0.22 ns clock slew limit at ss for the tree (0.15 ns at tt by the Liberty's ratio);
tie cells padded at every legalization; better bench tests for the survivors.

Run 11, commit a6edc03 (reworked tree)
--------------------------------------

28 checks passed; crossings, drc and record failed::

    FAIL  crossings    7 of 11 items passed
        fail unlisted/fast: 4 crossings with no [[crossing]] entry: u_clock_reset.u_clock_mux.fast_enable_q (fr_fast)
            to u_clock_reset.u_clock_mux.u_slow_sync.stage1_q (fr_slow), ...
        fail reset/sys_rst_n: ... stage 1 of 2 (u_clock_reset.u_sys_reset_sync.stage1_q) must feed one flip-flop
            of its own clock and nothing else, and feeds scan_lockup_0, u_clock_reset.u_sys_reset_sync.stage2_q
    FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (361.64, 1072.91) in los_engine, ...

The new NAND clock mux makes each leg's enable cross to the other leg's synchronizer and to the
sys status, and they needed entries, with the select as gating. The scan order had ended the sys
part of chain 0 on the sys reset synchronizer's first stage, so the lockup latch loaded it. Each
npc.2 marker stood at an and2_0, beside an o21ai_0 or a clkbuf_1. Fixes: the crossing entries,
the chain order, and the padding extended to and2_0. A partial run (structure, crossings, slack,
electrical, clocks) on a flow with the first two fixes passed before the whole run.

Run 12, commit fa1d7c6
----------------------

::

    PASS  slack        69 of 69 items passed
    PASS  clocks       24 of 24 items passed
    PASS  crossings    12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    figures: bench_points_per_cycle=2 synth_cells=35478 die_area_um2=6.4925e+06 core_area_um2=6.2928e+06
      cell_area_um2=4.967e+05 wire_length_um=3.2296e+06 power_mw=130.4 period_ns=13.333 setup_slack_ns=1.0601
      hold_slack_ns=0.14212 timed_endpoints=69481 exceptions=22 excepted_endpoints=10208 max_delays_ns=13.333
    SIGNOFF PASS los_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

The run was made with --record, so runs/signoff.csv holds its figures. Its notes say what was
not judged: SRAM paths, power and IR drop rest on the typical-only SRAM model; the drop is static
and fed at the block's 77 met5 pin shapes per rail; the routed netlist's comparison with the RTL
rests on 20,000 random cycles for 142 of 28,035 points (the gate units' upper product bits); DRC
density was not checked.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 12
   * - setup slack, worst (ns)
     - +1.281
     - +1.060
   * - hold slack, worst (ns)
     - +0.063
     - +0.142
   * - clock slew at tt, worst (ps)
     - 186
     - 121
   * - DRC markers
     - 6
     - 0
   * - placed cells, final
     - 38,953
     - 40,863
   * - power (mW)
     - 125.7
     - 130.4

Mutants left alive in run 12, three of 30 in the all-modules draw and three of 20 in the control
draw, are within the bars. The bench was extended for each survivor of run 10 and caught two of
them; for the rest no stimulus at the ports shows a difference:

- 11 and 92, the divider's iteration count: the fit reads the quotient at a fixed cycle, before
  the extra iterations act, and every divide starts afresh.
- 13, the FIFO accepting a write while full: the writer never offers one, because a record needs
  six free words and a dump word one.
- 18, one SRAM's write clock inverted: the write lands half a cycle early, and no read ever meets
  a row in the cycle it is written.
- 95, a reference lane's write valid not reset: after a reset it writes zero to a row whose tag the
  reset has cleared.
- 98, the dump state not reset: its stray word carries no packet start and is dropped at the port.
