# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with three modes
(fast, slow, scan shift) on one layout and one clock tree. Release 2.0 runs the core at 90 MHz in
the fast mode for the 180 MHz comb pair and is signed off at 75 MHz for the 150 MHz pair as well,
on release 1.x's outline and pins.

![layout](doc/images/layout.png)

The picture is drawn from release 2.0's final DEF by `flow/picture.tcl` (`make picture`).

## Releases

| release | commit | what | signed off by |
|---|---|---|---|
| 2.0 | be37078 | release 1.1's function laid out again at 90 MHz, same outline and pins | clean-checkout `make signoff SIGNOFF_FLAGS=--release`, both grades SIGNOFF PASS with nothing open (run 25) |
| 1.1 | c28c077 | the clipped flags of result word 5 as a functional ECO on the 1.0 layout | clean-checkout `make signoff ECO_SIGNOFF_FLAGS=--release` (run 21) |
| 1.0 | 257ea13 | first release, 75 MHz | clean-checkout `make signoff SIGNOFF_FLAGS=--release` (run 19) |

`make release-signoff RELEASE=1.0` (or `1.1`) checks the release's commit out into a worktree
under `build/release/` and runs that commit's own `make signoff` there under the release bars;
release 1.1's run builds release 1.0 and its ECO. The worktree has no locked limits beside it, so
its lock check reads N/A; each release was signed off against its own lock at its commit. The
records of releases 1.0 and 1.1 are kept in `runs/signoff_release1.csv` and at their commits.
`make release-signoff RELEASE=1.1` at c37d3a0 rebuilt both releases in 1 h 28 min with SIGNOFF PASS
for each (the lock check N/A) and every own check passing, and both final DEFs repeated the
released ones (MD5 1b7c135e... and fc081574...); release 1.0's worktree alone was not run, since
release 1.1's run builds it (run 25).
Release 1.1's patch became the mainline sources at 1a089a3, which is release 2.0's RTL freeze.
Commits after be37078 change only documents, run records and one comment in a test bench.

Release 2.0 against the specification's 90 MHz limits, beside releases 1.0 and 1.1 (their figures
from runs 19 to 21, at 75 MHz). Release 2.0's figures come from run 24, whose layout run 25
repeated exactly. Figures that include an SRAM pin rest on the macro's typical-only model and are
estimates.

| target (the specification's) | limit | 1.0 | 1.1 | 2.0 at 90 MHz | 2.0 at 75 MHz | from |
|---|---|---|---|---|---|---|
| core clock, fast mode | 90 MHz (2.0), 75 MHz | 75 MHz | 75 MHz | 11.111 ns | 13.333 ns | sign-off sdc |
| throughput, points per channel per core cycle | at least 2 | 2.000 | 2.000 | 2.000 | 2.000 | bench, workload run |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast / slow / shift | slack >= 0 | +0.967 / +4.656 / +2.568 | +0.665 / +4.656 / +2.568 | +0.914 / +3.942 / +1.755 | +2.910 / +4.719 / +3.977 | sign-off slack |
| hold, 50 ps uncertainty, worst corner | slack >= 0 | +0.138 | +0.138 | +0.140 | +0.140 | sign-off slack |
| core_clk insertion at ss, fast / slow | at most 3.8 ns (flow gate 3.70) | 3.523 / 3.581 | 3.532 / 3.590 | 3.571 / 3.632 | the same layout | own clock script |
| core_clk skew at ss | at most 0.7 ns | 0.455 | 0.462 | 0.488 | | own clock script |
| sys_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.281 / 0.119 | | 2.271 / 0.078 | | own clock script |
| SRAM input / clock pin slew at ss | 0.5 ns | 0.352 / 0.084 | | 0.334 / 0.082 | | flow final report |
| mode switching, 40 switches, shortest core_clk phase with routed delays (ss, tt, ff) | half the fast period (5.556 / 6.667 ns) less the mux's own distortion, no slot corrupted | 6.642 (ss), 6.636 (ff) | | 5.522, 5.515, 5.522 | 6.633, 6.626, 6.633 | own clock switch checks |
| outline and pins | release 1.x's, 3,120.18 x 2,080.80 um | | identical abstract | equal outline, pins and pin shapes | | own abstract check, sign-off goals |
| utilization | 45% | 45.2% | | 45.3% | | sign-off placement |
| placed / final standard cells | about 38,000 | 39,879 / 41,566 | - / 42,062 | 40,982 / 42,560 | | flow report |
| static IR drop per rail | at most 3% (8 mW per SRAM at 75 MHz, 9.6 at 90) | 0.04% | 0.04% | 0.05% | 0.04% | sign-off ir |
| power on the workload | - | 131.7 mW | 132.0 mW | 158.3 mW | 132.2 mW | sign-off power |
| DRC, LVS, antennas, router checks | none | none | none | none, density rules included | none | sign-off drc, lvs, antenna, routing |
| equivalence of the routed netlist with the RTL, scan held off | proved | 507 of 507 | 507 of 507 | 507 of 507 | | equivalence checker |
| coverage, lines / branches | 90% | 98.2% / 96.3% | 98.55% / 96.92% | 98.57% / 96.95% | 98.57% / 96.95% | sign-off coverage |
| mutants, all / control | 85% / 70% | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 26 of 30 (27 with the extra bench), 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| scan chains within 10% | 10% | 1,155 to 1,156 | 1,155 to 1,164 | 1,157 to 1,158 | | own floorplan check, scan shift |

## Status

Closed in release 2.0:

- The 90 MHz grade. The release 1.1 database read with the 90 MHz constraints missed by 1.492 ns
  over 473 endpoints. The plan (Microarchitecture, Timing at 90 MHz) found ripple adders built for
  13.333 ns and the ECO's copied FIFO cone, and kept the RTL: synthesis at 90 MHz, a placed
  repair aimed at +0.3 ns and later repairs at +0.2 ns closed every group (+0.914 ns at sign-off).
  A review of the plan by a reviewer with no part in it gave rows 20 to 27 of the review table,
  all answered in the documents and the checks.
- The released pins: the floorplan draws every signal pin from release 1.x's abstract, and a check
  compares outline, pins and pin shapes (it failed on a first run whose pins the placer chose, and
  fails on a pin moved along the west edge).
- Both grades signed off on one layout, each with its own constraints (`GRADE` 90 or 75) and its
  own record, the density rules inside the 90 MHz configuration, the clock switch checks at both
  fast periods and at the typical corner too, and a hand-off SDC for the 150 MHz pair.

Open points and weaknesses, none of which the sign-off command fails:

- Mutant 23 (`core_ready_q` stuck at 1) survives the locked bench at 90 MHz, though its reset_both
  run catches it at 75 MHz. An extra bench of the 90 MHz configuration catches it, but extra
  benches do not count at a release, so the release figure is 26 of 30, one above the bar.
- The far banks' capture registers sit in their bank logic, up to 2 mm from the read pins. The
  timer keeps +2.2 ns on the half-cycle read at 90 MHz, but the SRAM model of the timed switch
  check gives data 3.0 ns after the falling edge, which leaves about 0.3 ns there (review row 21).
- The routed worst slack moved by up to 0.7 ns between runs that differed only in pin positions,
  so the margin of +0.914 ns at 90 MHz is about one such step.
- The Interface leaves open which run a correction or a recovery reaches when its result arrives
  fewer than five cycles before a run start; the model fails any run that meets that case, so the
  bench keeps away from it.
- The clipping parts of the bench need the model down to one candidate and wait for it after each
  START or switch; the drop of a saturated record assumes the 16-word FIFO; a record lost to an
  abandoned fit takes its flags with it in the model only.
- The SRAM timing, pin slews and clock arrivals, power and IR drop rest on the macro's
  typical-only model and are estimates. The drop is static and fed at the block's own met5 pins.
- The placed count is 40,982 against the planned 38,000 (+7.8%).
- Six mutants survive at 75 MHz within the bars, the same six as in release 1.0
  (`runs/run10_signoff.rst`), and seven at 90 MHz (above).
- With routed delays the shortest core_clk phase is the mux's own, up to 41 ps under half the fast
  period, before any switch; the timed switch check holds every phase to that, less 1 ps. It drops
  the timing checks of the synchronizers' first stages and the recovery and removal checks of the
  clock mux's leg enables.
- The routed netlists' proofs compare 507 points (outputs and macro pins) with the registers left
  free, not register by register.
- The own floorplan check allows a macro channel up to half a micron under the 55 um setting but
  prints the setting as its bound (`54.88 >=55.0`).
- Not run: the scan-shift and reset checks with delays.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

At be37078 it passed all 7 steps in 12.5 minutes from a clean clone with an empty HOME. It runs
the sign-off command's lock, design, bench, coverage and mutant checks of the 90 MHz
configuration and the lock, design and bench checks of the 75 MHz one, the flow through placement
at 90 MHz, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design, the project's floorplan and scan check, the four-state reset check and the
clock switch check on the RTL at both fast periods. `make signoff` rebuilds everything from a clean
checkout to GDS and hand-off views, proves the routed netlist equal to the RTL, runs both grades'
whole sign-off side by side (with `SIGNOFF_FLAGS=--record` or `--release` as needed) and the
project's own checks, and reports every step. `make model` runs the two Murphi models (outside
CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco eco_shift final` | the flow stages at 90 MHz, each from the one before, under `build/flow/`; `final` stops above 3.70 ns of core_clk insertion at ss |
| `make views` | GDS with pins on both datatypes, abstract LEF, netlist with and without supplies, SPEF and SDF per corner, Liberty per mode and corner, SDC per mode at 90 MHz and the fast mode's at 75 MHz, in `build/flow/views/` (listed in `doc/integration.rst`) |
| `make signoff` | everything above, then both configurations' whole sign-off and the own checks |
| `make check-abstract` | the final abstract against release 1.x's (`floorplan/release1_abstract.lef`) |
| `make equivalence-routed`, `make test-clock-switch-sdf` | the routed netlist's proof, and the timed clock switch check at ss, tt and ff at both fast periods |
| `make release-signoff RELEASE=1.0` or `1.1` | a released commit rebuilt and signed off in a worktree under `build/release/` |
| `make eco-layout ECO_NAME=...` | a functional ECO: `eco/NAME.patch` on a copy of the sources and the ECO stage on the final database (release 1.1 was built so) |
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
| `tb/` | top-level testbench, reference model, behavioural SRAM model for simulation (locked) |
| `tests/` | own checks: clock switching with and without delays, four-state reset check, scan shift, the core ready bench |
| `model/` | Murphi models |
| `constraints/` | one SDC for the three modes and both grades, and the script that counts the endpoints of each exception |
| `flow/` | the layout scripts, one per stage, the ECO and hand-off view scripts, and their settings; an ECO's patch goes in `eco/` (release 1.1's stands at c28c077) |
| `floorplan/` | release 1.x's abstract, whose outline and pins every later release keeps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | both grades' sign-off configurations, the specification's locked limits, own check scripts |
| `doc/` | specification, interface, microarchitecture, models, integration notes, review table |
| `runs/` | table of layout runs, a record of each run that decided something, and the sign-off records |
