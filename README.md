# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with three modes
(fast, slow, scan shift) on one layout and one clock tree. It runs the core at 90 MHz in the fast
mode for the 180 MHz comb pair and is signed off at 75 MHz for the 150 MHz pair as well, on
release 1.x's outline and pins. Release 2.1 lays out release 2.0's RTL again with each bank's
read side beside its macro and with spare cells for metal-only changes. Release 2.2 is a
metal-only revision of 2.1 built from those spares: a read of STATUS clears the bad packet count,
the ID carries a revision byte (0x4C4F5302), and the scan outputs stay low outside scan mode.
Release 3.0 lays out 2.2's function again with 132 clock gates over 3,512 of its 9,267
registers, which cut the logic power on the workload by about 24% at both grades.

![layout](doc/images/layout.png)

The picture is drawn from release 3.0's final DEF (runs 39 and 40, MD5 5ce69300...) by
`flow/picture.tcl` (`make picture`). The grey bars under the macros are the read-side fences.
The second picture (`flow/clock_picture.py`, `make clock-picture`, same DEF) shows the core
clock's gated branches: the trunk and the ungated branches grey, the branches of the 37 gate
groups blue, the 132 gates as black squares, and their gated clocks with the leaf buffers'
nets orange. The gated registers lie in the west half of the core, south of the north row of
macros, fed from the central tap.

![gated clock branches](doc/images/gated_clock.png)

Release 2.2's picture of the nets that metal revision 2 routed again (`flow/eco_picture.py`)
stays in `doc/images/rev2_nets.png`.

## Releases

| release | commit | what | signed off by |
|---|---|---|---|
| 3.0 | cdd781c | release 2.2's function with 132 clock gates, laid out again on the same outline and pins: logic power 64.6 and 54.1 mW against 84.6 and 70.9 | clean-clone `make signoff SIGNOFF_FLAGS=--release`, both grades SIGNOFF PASS, every own check passing, in one piece (run 40, which repeats run 39's figures) |
| 2.2 | e078f76 | metal-only revision of 2.1: STATUS read clears the bad packet count, ID 0x4C4F5302, scan outputs low outside scan mode, on 42 spare cells | clean-checkout `make signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release`: release 2.1 rebuilt and both its configurations and both revision configurations SIGNOFF PASS, every own check passing (run 33) |
| 2.1 | 37bcc12 | release 2.0's RTL laid out again: each bank's read side in a fence under its macro, 910 spare cells, the open checks of 2.0 | clean-checkout `make signoff SIGNOFF_FLAGS=--release`, both grades SIGNOFF PASS, every own check passing (run 29) |
| 2.0 | be37078 | release 1.1's function laid out again at 90 MHz, same outline and pins | clean-checkout `make signoff SIGNOFF_FLAGS=--release`, both grades SIGNOFF PASS with nothing open (run 25), rebuilt in a worktree by run 27 |
| 1.1 | c28c077 | the clipped flags of result word 5 as a functional ECO on the 1.0 layout | clean-checkout `make signoff ECO_SIGNOFF_FLAGS=--release` (run 21) |
| 1.0 | 257ea13 | first release, 75 MHz | clean-checkout `make signoff SIGNOFF_FLAGS=--release` (run 19) |

`make release-signoff RELEASE=1.0`, `1.1`, `2.0`, `2.1`, `2.2` or `3.0` checks the release's commit out into a
worktree under `build/release/` and runs that commit's own `make signoff` there under the release
bars; release 1.1's run builds release 1.0 and its ECO. Run 30 (`RELEASE=2.1`) passed all 15
steps in 53 min with SIGNOFF PASS at both grades and repeated release 2.1's final DEF (MD5
62cbbd3f...), which the revision's stage requires of the database it starts from. `RELEASE=2.2`
ran as run 34 (30 of 32 steps, two routing checks killed for lack of memory and passed alone), and
`RELEASE=3.0` ran as run 42 (all 18 steps in 51 min, SIGNOFF PASS at both grades, final DEF as
released); runs 39 and 40 signed off that commit from clean clones. The worktree has no locked limits beside
it, so its lock check reads N/A; each release was signed off against its own lock at its commit.
Run 27 (`RELEASE=2.0`, at 65bbda2) passed all 11 steps in 54 min with SIGNOFF PASS at both grades
and repeated release 2.0's final DEF (MD5 b7a3f6d9...). Run 25 did the same for releases 1.0 and
1.1. The records of releases 1.0 and 1.1 are kept in `runs/signoff_release1.csv`, and release
2.0's stands at be37078.

Release 2.2 beside release 2.1, both grades on one layout. Release 2.2's figures come from run 32
(`make eco-signoff ECO_SIGNOFF_FLAGS=--record` at d69168d, on release 2.1 rebuilt from the
sources), release 2.1's from run 30 (release 2.1 rebuilt in a worktree), which repeats run 28.
Figures that include an SRAM pin rest on the macro's typical-only model and are estimates.

| target (the specification's) | limit | 2.1 at 90 MHz | 2.1 at 75 MHz | 2.2 at 90 MHz | 2.2 at 75 MHz | from |
|---|---|---|---|---|---|---|
| setup at ss, fast / slow / shift | slack >= 0 | +0.785 / +3.950 / +1.947 | +2.940 / +4.203 / +4.169 | +0.785 / +2.021 / +1.941 | +2.021 / +2.021 / +4.163 | sign-off slack |
| worst setup path, fast mode | - | slot mapper `delay_slot1` to arbiter `access_tag` | the same | the same | parser state to `bad_count_q[7]` (the STATUS read) | sign-off slack |
| hold, worst corner | slack >= 0 | +0.116 | +0.116 | +0.116 | +0.116 | sign-off slack |
| power on the workload | - | 161.4 mW | 134.8 mW | 161.4 mW | 134.9 mW | sign-off power |
| static IR drop per rail | at most 3% | 0.05% | 0.04% | 0.05% | 0.04% | sign-off ir |
| worst slew against its limit | 1.5 ns, 0.5 ns at SRAM inputs | 0.347 of 0.5 ns at an SRAM address pin | the same | 1.449 of 1.5 ns at `spare_009_nand/B` (the STATUS read) | the same | sign-off electrical |
| DRC, LVS, antennas, router checks | none | none, density rules included | none | none, density rules included | none | sign-off drc, lvs, antenna, routing |
| cells added, removed, moved, resized | 0 (the revision's goals) | - | | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen, goals |
| nets routed again | at most 95 (the plan's count) | - | | 95 | 95 | sign-off goals |
| masks of met4, via3, met5, via4; base layers, placement, clock tree, ports, pins, pin order, outline | unchanged from 2.1 | - | | unchanged (frozen 11 of 11) | unchanged | sign-off frozen |
| spare cells used / left | - | 0 / 910 | | 42 (14 mux2, 14 nand2, 13 inv, 1 nor2, from 15 clusters) / 738 gates and 130 ties | | own spare check with `SPARE_USED` |
| equivalence of the routed netlist, scan held off | proved | 507 of 507 | | proved with the patched RTL (sign-off equiv and rtl, own proof) | | sign-off equiv, rtl; equivalence checker |
| coverage, lines / branches | 90% | 98.57% / 96.95% | 98.57% / 96.95% | 98.57% / 96.95% | 98.57% / 96.95% | sign-off coverage |
| mutants, all / control | 85% / 70% | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| `scan_out` after a reset outside scan mode | known | not checked (unknown on chains 0, 5, 7) | | low, checked with routed delays at ss, tt, ff | | own timed reset check |
| outline and pins | release 1.x's | equal | | equal (abstract equal to 2.1's but for the order of two pin blocks) | | own abstract check |

Release 2.1 against the specification's limits, beside release 2.0, both grades on one layout.
Release 2.1's figures come from run 28 (`make signoff SIGNOFF_FLAGS=--record` at acab430), whose
final DEF run 29 repeated exactly at 37bcc12, release 2.0's from run 24. Commits after 37bcc12
change documents and run records, and share code without changing results (the placement reads
each fence's top from its region, and the timed test runners share one annotation module; the
placed DEF and the timed checks came out as before). Figures
that include an SRAM pin rest on the macro's typical-only model and are estimates.

| target (the specification's) | limit | 2.0 at 90 MHz | 2.0 at 75 MHz | 2.1 at 90 MHz | 2.1 at 75 MHz | from |
|---|---|---|---|---|---|---|
| throughput, points per channel per core cycle | at least 2 | 2.000 | 2.000 | 2.000 | 2.000 | bench, workload run |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast / slow / shift | slack >= 0 | +0.914 / +3.942 / +1.755 | +2.910 / +4.719 / +3.977 | +0.785 / +3.950 / +1.947 | +2.940 / +4.203 / +4.169 | sign-off slack |
| hold, 50 ps uncertainty, worst corner | slack >= 0 | +0.140 | +0.140 | +0.116 | +0.116 | sign-off slack |
| capture register from the read pin it samples | within 50 um | 1,954.5 um | | 19.5 um | | own floorplan check |
| half-cycle read with the macro's clock to data at 3.0 ns, ss, worst macro (estimate) | at least +1.0 ns | -0.893 ns | | +1.132 ns | | own read margin check |
| core_clk insertion at ss, fast / slow | at most 3.8 ns (flow gate 3.70) | 3.571 / 3.632 | the same layout | 3.473 / 3.543 | the same layout | own clock script |
| core_clk skew at ss | at most 0.7 ns | 0.488 | | 0.457 | | own clock script |
| SRAM input / clock pin slew at ss | 0.5 ns | 0.334 / 0.082 | | 0.354 / 0.084 | | flow final report |
| mode switching, 40 switches, shortest core_clk phase, RTL and zero-delay routed netlist | half the fast period, 5.556 / 6.667 ns | 5.556 | 6.667 | 5.556 | 6.667 | own clock switch checks |
| the same with routed delays at ss, tt, ff (an extra check, no limit of its own) | - | 5.522, 5.515, 5.522 | 6.633, 6.626, 6.633 | 5.513, 5.509, 5.523 | 6.624, 6.620, 6.634 | own timed clock switch check |
| outline and pins | release 1.x's, 3,120.18 x 2,080.80 um | equal outline, pins and pin shapes | | equal outline, pins and pin shapes | | own abstract check |
| macro channels | at least 55 um | 54.88 um (east) | | 55.00 um (55.34 east) | | own floorplan check |
| utilization | 45% | 45.3% | | 45.5% (spares included) | | sign-off placement |
| placed / final standard cells, spares apart | about 38,000 (own check to +15%, 43,700) | 40,982 / 42,560 | | 41,303 / 43,071, and 910 spare cells | | flow report, own floorplan check |
| spare cells: count, clusters, worst distance from a cell to a cluster | 1 to 2% of placed cells, within about 200 um | none | | 910 (2.2%), 130, 190.8 um | | own spare check |
| static IR drop per rail | at most 3% (8 mW per SRAM at 75 MHz, 9.6 at 90) | 0.05% | 0.04% | 0.05% | 0.04% | sign-off ir |
| power on the workload | - | 158.3 mW | 132.2 mW | 161.4 mW | 134.8 mW | sign-off power |
| DRC, LVS, antennas, router checks | none | none, density rules included | none | none, density rules included | none | sign-off drc, lvs, antenna, routing |
| equivalence of the routed netlist with the RTL, scan held off | proved | 507 of 507 | | 507 of 507 | | equivalence checker |
| coverage, lines / branches | 90% | 98.57% / 96.95% | 98.57% / 96.95% | 98.57% / 96.95% | 98.57% / 96.95% | sign-off coverage |
| mutants, all / control | 85% / 70% | 26 of 30 (27 with an extra bench), 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| scan chains within 10% | 10% | 1,157 to 1,158 | | 1,157 to 1,158 | | own floorplan check |
| scan shift and four-state reset check with routed delays at ss, tt, ff | pass | not run | | pass, 8 chains, 0 timing faults | | own timed tests |

## Status

### Release 3.0

Release 3.0 is commit cdd781c. A clean clone of it, in an empty build folder, ran `make signoff
SIGNOFF_FLAGS=--release` in one piece (run 40, 57 min): both configurations passed under the
release bars (SIGNOFF PASS, 31 checks at 90 MHz with faults 15 of 15, 30 at 75 MHz, record
included), and every own check passed (18 of 18 steps). Run 39 before it, also from a clean clone,
passed the same, but its 90 MHz faults check ran out of disk space and passed in a second run of
that configuration alone. Run 38 (`--record` at ec7e995) wrote `runs/signoff.csv`, and both
release runs' record checks held their figures to it. Both release runs' final DEF has the MD5
5ce69300..., every figure of run 40's sign-off reports equals run 39's but the simulation time,
and the figures below come from them unless a run is named. Commits after cdd781c change
documents, run records, the release target of the Makefile, and share code in the flow and test
scripts; after those, the layout came out byte for byte the same and every own test repeated its
figures.

Release 3.0 beside release 2.2. Release 3.0's sign-off figures come from runs 39 and 40, its own
checks' from their builds, its drop fed at every pin shape from a power and drop run on run 40's
database; release 2.2's from run 32, its drop under the strap-end feed from run 34.

| target | limit | 2.2 at 90 MHz | 2.2 at 75 MHz | 3.0 at 90 MHz | 3.0 at 75 MHz | from |
|---|---|---|---|---|---|---|
| logic power on the workload (`power_mw - macro_power_mw`) | 71.9 / 60.2 mW (2.2 less 15%) | 84.6 mW | 70.9 mW | 64.56 mW (-23.7%) | 54.08 mW (-23.7%) | sign-off goals |
| power on the workload, SRAMs included | - | 161.4 mW | 134.9 mW | 141.35 mW | 118.09 mW | sign-off power |
| clock network / registers / other logic (from the power report) | - | 28.7 mW / - / - | | 22.9 / 27.1 / 14.6 mW | 19.2 / 22.7 / 12.2 mW | sign-off power |
| static IR drop, each rail fed at both ends of every met5 strap | at most 3% | 0.458% | 0.382% | 0.386% | 0.323% | sign-off ir (2.2: run 34) |
| the same, fed at every met5 pin shape | - | 0.047% | 0.039% | 0.047% (0.851 mV) | 0.039% (0.709 mV) | sign-off ir (2.2: run 32) |
| setup at ss, fast mode | slack >= 0 | +0.785 | +2.021 | +0.542 | +2.697 | sign-off slack |
| hold, worst corner | slack >= 0 | +0.116 | +0.116 | +0.144 | +0.144 | sign-off slack |
| core_clk insertion at ss, fast / slow | at most 3.8 ns (flow gate 3.70) | 3.475 / 3.544 | the same layout | 3.546 / 3.603 | the same layout | own clock script |
| core_clk skew at ss, flops and SRAM clock pins | at most 0.7 ns | 0.457 | | 0.674 | | own clock script |
| clock gate enables, setup / hold, every mode, ss and ff | slack >= 0 | no gates | | at least +2.855 / +0.639 ns | | own gate enable check |
| half-cycle read estimate, worst macro | at least +1.0 ns | +1.132 | | +1.070 | | own read margin check |
| fence registers against their macro's `clk1` at ss | - | 0.15 to 0.38 ns before | | 0.26 ns before to 0.22 ns after | | `make fence-clocks` |
| spare cells, clusters, share, worst reach | 1 to 2%, about 200 um | 910 in 130 of seven, 2.2%, 190.8 um | | 792 in 132 of six (tie, `dfrtp_2`, `mux2_2`, `nand2_2`, `inv_2`, `and2_4`), 1.86%, 194.0 um | | own spare check |
| placed cells / cell area | about 38,000 | 41,303 / 518,500 um2 | | 43,265 / 512,278 um2 (spares included) | | sign-off placement |
| coverage, lines / branches | 90% | 98.57% / 96.95% | | 98.66% / 97.12% | 98.66% / 97.12% | sign-off coverage |
| mutants, all / control, locked bench alone | 85% / 70% | 27 of 30, 17 of 20 | | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| DRC, LVS, antennas, router checks | none | none | none | none, density rules included | none | sign-off |

Closed in release 3.0:

- Clock gating (Microarchitecture, Power): 132 `sdlclkp_4` gates through `rtl/clock_gate.sv`
  over the slot flags (64), the result FIFO's words (16), the mirror entries (40) and the
  configuration shadow (9 pending fields and 3 parts of the active copy); the hold muxes they
  replace are gone. The test enable is `scan_en`. The locked bench passes unchanged at 90 and
  75 MHz on RTL and netlists; the routed netlist is proved equal to the RTL.
- Every enable is known after each reset alone and together: `make test-enables-known`
  (four-state, 76,828 core clock edges, fault `mirror_restart_not_reset`). The enables' setup and
  hold: `make check-gate-enables` (fault `gate_enable_margin_raised`).
- An extra bench of the gated groups at the ports (`tests/gated_loads_tb.sv`). It catches near
  variants of two survivors; the seven survivors of the draw were each shown unreachable from the
  ports (run 37's record), and the locked bench alone now reaches 27 of 30 with the draw of the
  current RTL.
- The layout (runs 35 to 38): gate groups with branches of their own, trunk and branches at
  normal width, the read clocks held within 0.6 ns of the latest branch, the scan outputs buffered
  behind their gates, the reset trees held through the scan bypass mux. The power goals of both
  configurations pass.
- The supply feed at the strap ends (955437c), the spare mix (b3c1d17), review rows 57 to 68.
- The integration notes give the changes for the chip top, how to tell 3.0 from 2.2 (ID unchanged),
  the drop with both feeds and the new spare mix.
- The whole release run in one piece (run 40), after run 39's 90 MHz configuration had needed a
  second run for disk space, and `make release-signoff RELEASE=3.0` in a worktree (run 42), both
  with the released final DEF; the drop of 3.0 fed at every met5 pin shape beside 2.2's.
- Sizing for power, tried and not taken (run 41): the resizer's power recovery in the tree stage
  resized nothing with 0.5 or 0.8 ns of setup margin kept, and with none it saved 0.06 mW of
  logic power (64.50 mW against 64.56) for 0.215 ns of the 90 MHz margin (+0.327 ns).

Open and not done:

- The skew (0.674 of 0.7 ns) and the worst read (+1.070 of +1.0 ns) have little margin. The
  skew is the registers' own spread (earliest `u_config_shadow.pend_shift_ref[3]` at 2.872 ns,
  latest a slot flag at 3.546 ns at ss, run 40), which the read clocks do not set, so only a
  closer balance inside the register branches would widen it. The worst read is lane 2's target
  macro, whose fence registers are clocked up to 0.26 ns before its `clk1`; a branch of its own
  for each fence, timed to its macro's `clk1`, would widen it (review row 68).
- The extra bench includes `tests/los_engine_ports.svh`, which sign-off's report does not list
  among the bench's inputs, so a change to that file alone does not show there.
- Nothing else is open. CI (`.ci/run`, clean clone, empty HOME) passed 8 of 8 at ec7e995 in 19.0
  min, at 6874bc2 (a tidy of the routed balance and the gate enable check, final DEF unchanged)
  in 17.9 min, at 47cd473 (the flow and test scripts' shared pieces) in 17.6 min, at 399e6d8
  (records of runs 40 to 42) in 19.1 min and at 5d5e54d in 18.5 min.

### Release 2.2

Release 2.2 is commit e078f76. A clean-checkout `make signoff SIGNOFF_FLAGS=--release
ECO_SIGNOFF_FLAGS=--release` there (run 33) rebuilt release 2.1 from the sources and signed it off
at both grades (SIGNOFF PASS, 31 and 30 checks), ran its 15 own checks, built metal revision 2 on
that database and signed off both revision configurations under the release bars (SIGNOFF PASS,
32 checks at 90 MHz with faults 7 of 7 and record, 31 at 75 MHz), and ran the revision's 15 own
checks, all passing, in 105 min. Release 2.1's final DEF repeats the release
(62cbbd3f...) and the revision's repeats run 32's (5bfeaa69...), so run 32's figures stand for
2.2. Commits after e078f76 add the revision's lock, design and bench checks to CI and share code in
the revision's scripts (one wire-shape walk, one setting for the top layer, one module of DEF
routines); after each, the revision's final DEF came out byte for byte the same. CI (`.ci/run`,
clean clone, empty HOME) passed 8 of 8 at 058c9ab, at 4849157 (12.6 min) and at d3316d7 (11.8
min).

Closed in release 2.2:

- A read of STATUS returns the bad packet count (bits 15:8) and clears it, as it clears the refused
  flag; ID reads 0x4C4F5302, whose low byte is the revision; `scan_out` is low whenever
  `scan_mode` is low (Interface and Specification of the patched copy, `eco/rev2.patch`). The
  testbench cases: the count saturated and read twice (255, then 0), a bad packet just before and
  just after a clearing read (the ports never let the two meet in one cycle), the refused flag and
  the count in one read, each reset alone with a count and a read in the first cycle allowed after
  it, and the ID in every run. Each fails on release 2.1's RTL; the fault `status_read_keeps_count`
  fails the bench.
- Metal only: 42 spare cells from 15 clusters, bound by query to the gates of `eco/rev2.edits` and
  to one scan mode buffer and one gate per chain; 95 nets routed again on met1 to met3 with every
  other net held; four chain ends keep release 2.1's met4 bridges and get a branch. The frozen
  check finds no change of cell, place, clock tree, pin, outline or of met4, via3, met5 and via4
  (Microarchitecture, Metal revision 2; runs 31 and 32). `make check-spares` runs with the used
  spares, and the spare list beside the views marks them.
- The stage starts only from a database whose DEF repeats release 2.1's (`make check-eco-base`,
  fault `release_database_changed`); run 30 rebuilt release 2.1 in a worktree and repeated it.
- The reset check on the routed netlist with the SDF of ss, tt and ff includes `scan_out` again
  and fails with chain 0's gate left out (fault `scan_gate_left_out`, 2,372 unknown samples).
- The spares need no sign-off entry: the structure check ran on the netlist with all 910 spares and
  found nothing about them, so the 'tool:' row went from the pending list (review row 45).
- Review rows 45 to 56: the faults of release 2.1 and the review of the revision's plan by a
  reviewer with no part in it.

Closed in release 2.1 (37bcc12): a clean-checkout `make signoff SIGNOFF_FLAGS=--release` passed
all 15 steps in 47 min, SIGNOFF PASS at 90 MHz (31 checks) and at 75 MHz (30 checks), the final DEF
equal to run 28's (run 29).

- Bank logic beside its macro. Each bank's capture register, stage M and write registers stand in
  an exclusive fence of 12 rows under the macro's read pins, found by query, with every
  `read_data` bit moved under its pin after global placement (Microarchitecture, Bank logic beside
  its macro). The worst capture register went from 1,954.5 um to 19.5 um from its pin, and the
  half-cycle read estimate with 3.0 ns to data from -0.893 to +1.132 ns; `make signoff` holds it to
  +1.0 ns. At 90 MHz in the fast mode the A-stage inputs and the read-back lose about 1.3 to 1.9 ns
  and keep more than 4 ns, stage M stays within 0.1 ns of release 2.0 (runs 26 and 28).
- Spare cells: 910 in 130 fixed clusters (mux2, xnor2, nand2, nor2, inv, dfrtp and a tie each),
  placed before the function's cells, named `spare_NNN_ROLE`, listed with their places beside the
  views, counted apart in every cell figure, held by `make check-spares` (Microarchitecture, Spare
  cells; integration notes, Spare cells).
- Mutant 23 (`core_ready_q` stuck at 1): the main bench's reset_core run now catches it at both
  fast periods, so the mutant check counts 27 of 30 at 90 MHz without the extra bench, which is
  gone.
- The scan shift through every chain and the four-state reset check also run on the routed
  netlist with the SDF of ss, tt and ff in `make signoff`.
- The floorplan check applies the full 55 um channel, and the row sits on the site grid at or west
  of its place, so the east channel is 55.34 um.
- The clock switch limit is stated as the specification gives it, half the fast period; the
  figures with routed delays stand in a row of their own (above), 33 to 47 ps under it because of
  the clock mux's own duty-cycle distortion, before any switch as after 40.
- A review of the plan by a reviewer with no part in it gave rows 34 to 44 of the review table,
  rows 28 to 33 are the faults of release 2.0 that this release answers.

Open points and weaknesses (release 2.2 first):

- The STATUS read is now the worst setup path at ss in the slow mode and at 75 MHz in the fast mode
  (+2.021 ns on sys_clk, from 3.950 and 2.940 ns), and the farther STATUS NAND's net has the
  worst slew of the layout, 1.449 ns at `spare_009_nand/B` against 1.5 ns. Both pass; nearer
  clusters were taken by the ID and the nearer count bits, and the spare mix has no buffer and no
  drive above 2 (review row 48).
- `sys_rst_n` alone leaves the bad packet count and the refused flag as they are, as in every
  release, since the register file is reset by the core reset alone; the first read after it
  returns what was counted before it. The Interface does not say whether a packet whose last word
  is taken on the edge where `sys_rst_n` falls takes effect (a write sent so was lost in the bench,
  which now waits four cycles).
- A bad packet and a clearing read never meet in one cycle at the ports, so that case rests on the
  gate logic (checked over 300,000 vectors in the review) and the equivalence with the RTL.
- The routing session's own report lists 16 violations between each kept net and the stand-in that
  holds its old wiring (the same net in the layout); the sign-off routing, DRC and LVS checks of the
  spliced layout found nothing.
- Review row 36 (fence registers clocked 0.15 to 0.38 ns before their macro's read clock) stays for
  a later base-layer revision, and so does a spare mix with buffers and stronger cells.
- The functional-mode exceptions on `scan_out` are dropped from the revision's constraints, which
  make writes from the release's; release 2.1's hand-off constraints keep them.

- Run 28's whole run of the 90 MHz configuration failed its faults check: the timed scan shift
  failed on the clean copy, since the bench released both resets at time zero and the clock
  mux's leg enables saw a removal check against their held clocks' first values. The bench now
  releases the resets half a scan period later; run 29 passed the faults check 12 of 12.
- The duplicate finder lists two pairs added since 2.0. The timed test runner
  (`tests/routed_sdf/run.sh`) repeats the timed clock switch runner's corner and simulator
  checks and its run-and-judge tail; the two now share one SDF annotation module
  (`tests/sdf_annotate.sv`, after 37bcc12), and the rest is left, since each runner's messages and
  dropped checks differ. The spare check's LEF reader repeats the ECO cone script's; it is left,
  so that the own check reads the abstracts without the flow's code.
- The fence registers are clocked 0.15 to 0.38 ns before their macro's read clock pin, which the
  half-cycle read pays for (review row 36); the 3.0 ns of the macro's model is a round figure
  with no slow corner behind it (row 38).
- Placed cells +8.7% over the planned 38,000 and final function cells 43,071, 629 under the own
  check's bound of 43,700; the crossing nets of the fences cost slew buffers and antenna diodes
  (418 against 109).
- The setup margin at 90 MHz (+0.785 ns) is about one run-to-run step (up to 0.7 ns).
- The 6.67 ns phase limit of the requirements is read at 90 MHz as half the fast period.
- The 75 MHz configuration's design description is generated under build/ from design.json.
- SRAM figures are estimates (typical-only model); six mutant survivors at each grade (three of
  them control mutants); routed proofs with registers free; the Interface's open case of a result
  fewer than five cycles before a run start; the clipping bench parts' assumptions.
- In release 2.1 `scan_out` is not defined outside scan after a reset (some chains end on flops
  without reset), which release 2.2 mends.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

At 47cd473 it passed all 8 steps in 17.6 minutes from a clean clone with an empty HOME. It runs
the sign-off command's lock, design, bench, coverage and mutant checks of the 90 MHz
configuration and the lock, design and bench checks of the 75 MHz one, the flow through placement
at 90 MHz, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design, the project's floorplan, scan and spare checks, the four-state reset check, the four-state check
of the clock gates' enables and the clock switch check on the RTL at both fast periods. `make signoff` rebuilds everything from a clean
checkout to GDS and hand-off views, proves the routed netlist equal to the RTL, runs both grades'
whole sign-off side by side (with `SIGNOFF_FLAGS=--record` or `--release` as needed) and the
project's own checks, and reports every step. `make model` runs the two Murphi models (outside
CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco eco_shift final` | the flow stages at 90 MHz, each from the one before, under `build/flow/`; `final` stops above 3.70 ns of core_clk insertion at ss |
| `make views` | GDS with pins on both datatypes, abstract LEF, netlist with and without supplies, SPEF and SDF per corner, Liberty per mode and corner, SDC per mode at 90 MHz and the fast mode's at 75 MHz, in `build/flow/views/` (listed in `doc/integration.rst`) |
| `make signoff` | everything above, then both configurations' whole sign-off and the own checks; with `ECO_NAME` set, an ECO's layout and sign-off after them |
| `make check-abstract` | the final abstract against release 1.x's (`floorplan/release1_abstract.lef`) |
| `make equivalence-routed`, `make test-clock-switch-sdf` | the routed netlist's proof, and the timed clock switch check at ss, tt and ff at both fast periods |
| `make release-signoff RELEASE=1.0`, `1.1`, `2.0`, `2.1`, `2.2` or `3.0` | a released commit rebuilt and signed off in a worktree under `build/release/` |
| `make check-spares`, `make check-read-margin` | the spare cells against the floorplan that placed them, and the half-cycle read estimate of every macro |
| `make check-gate-enables`, `make test-enables-known` | setup and hold into the 132 clock gates' enables in every mode at ss and ff, and the four-state check of those enables through each reset |
| `make fence-clocks`, `make picture`, `make clock-picture` | the read-side fences' clock arrival against their macro's read clock, and the two pictures above |
| `make test-scan-shift-sdf`, `make test-x-after-reset-sdf` | the scan shift and the reset check on the routed netlist with the SDF of ss, tt and ff |
| `make eco-layout`, `make eco-signoff`, `make eco-picture`, `make check-eco-base` | an ECO named by `ECO_NAME` on the released database whose final DEF has the MD5 `ECO_BASE_DEF_MD5` (none on the mainline; metal revision 2, release 2.2, stands at e078f76) |
| `make model` | the Murphi models of the slot pipeline and of the mode switch |

The 75 MHz configuration reads a design description that make writes from `design.json` with the
13.333 ns fast clock (`build/design/los_engine_75mhz.json`), so a run of
`signoff run signoff/los_engine.toml` by hand needs `make build/design/los_engine_75mhz.json`
first; `make ci` and `make signoff` make it.

`build/` is a link to a folder outside the checkout, made by hand (for example
`ln -s /var/cache/montilla-los/build build`); a plain folder serves in CI.

Required tools: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS signs
off), OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3, git and rumur for
the models. The synthesis, layout, simulation and equivalence tools and their versions are listed
in `tools/README.rst`, which also says which one runs each step.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reference model, behavioural SRAM model for simulation |
| `tests/` | own checks: clock switching, scan shift and the four-state reset check, each also with routed delays, the four-state check of the clock gates' enables, the extra bench of the gated groups, and the damage scripts of the faults |
| `model/` | Murphi models |
| `constraints/` | one SDC for the three modes and both grades, and the script that counts the endpoints of each exception |
| `flow/` | the layout scripts, one per stage, the ECO and hand-off view scripts, and their settings |
| `floorplan/` | release 1.x's abstract, whose outline and pins every later release keeps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | both grades' sign-off configurations, the specification's locked limits, own check scripts |
| `doc/` | specification, interface, microarchitecture, models, integration notes, review table |
| `runs/` | table of layout runs, a record of each run that decided something, and the sign-off records |
