# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with three modes
(fast, slow, scan shift) and one clock tree. It runs the core at 90 MHz in the fast mode for the
180 MHz comb pair and is signed off at 75 MHz for the 150 MHz pair as well, on release 1.x's
outline and pins. The current release, 3.1, lays out release 3.0's RTL (132 clock gates over 3,512
of its 9,267 registers) again with a clock branch for each read-side fence and every core clock
pin balanced into a narrower window. Earlier releases and what each left open are in
[Releases](doc/releases.rst).

![layout](doc/images/layout.png)

The picture is drawn from release 3.1's final DEF (runs 45 and 46, MD5 29af967e...) by
`flow/picture.tcl` (`make picture`). The grey bars under the macros are the read-side fences.
The core clock's gated branches are drawn in [Microarchitecture](doc/microarchitecture.rst), Power.

## Status

Release 3.1 is commit 9ae87a0. A clean clone of it, in an empty build folder, ran `make signoff
SIGNOFF_FLAGS=--release` with the two configurations judged one after the other
([run 46](runs/run46_release31.rst), 70 min). Both configurations passed under the release bars
(SIGNOFF PASS, 31 checks at 90 MHz with faults 17 of 17 and goals 5 of 5, 30 at 75 MHz, record
included). 18 of the 19 own steps passed; the one that failed, the clock targets on sign-off's
own extraction, is the miss listed under Open and in `signoff/pending`.
[Run 45](runs/run45_record31.rst) before it wrote the sign-off record of the same layout (final
DEF MD5 29af967e...). Commits after 9ae87a0 change documents, the reason in `signoff/pending`,
the release target and the routed balance's bookkeeping (20dbee1), after which the layout rebuilt
byte for byte the same.

The table gives release 3.1 against the specification's targets and the project's own, with
release 3.0 (cdd781c, runs 39 and 40) beside it. Figures of the layout itself, which both grades
share, stand in the 90 MHz columns. Figures that include an SRAM pin rest on the macro's
typical-only model and are estimates. Clock figures are the project's clock script at ss on the
flow's extraction.

| target | limit | 3.1 at 90 MHz | 3.1 at 75 MHz | 3.0 at 90 MHz | 3.0 at 75 MHz | from (3.1) |
|---|---|---|---|---|---|---|
| throughput, points per channel per core cycle | at least 2 | 2 | 2 | 2 | 2 | sign-off goals, runs 45 and 46 |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast mode | slack >= 0; +0.785 ns at 90 MHz (goal) | +1.040 ns | +3.195 ns | +0.542 ns | +2.697 ns | sign-off slack and goals |
| setup in the slow and shift modes | slack >= 0 | +3.919 / +1.695 ns | +4.064 / +3.917 ns | +3.919 / +1.471 ns | +4.056 / +3.693 ns | sign-off slack |
| hold, 50 ps uncertainty, worst corner | slack >= 0 (project +0.10 ns) | +0.126 ns | +0.126 ns | +0.144 ns | +0.144 ns | sign-off slack |
| logic power on the workload (`power_mw - macro_power_mw`) | at most 71.9 / 60.2 mW | 65.57 mW | 54.92 mW | 64.56 mW | 54.08 mW | sign-off goals |
| power on the workload, SRAMs included | - | 142.36 mW | 118.93 mW | 141.35 mW | 118.09 mW | sign-off power |
| static IR drop per rail, fed at both ends of every met5 strap | at most 3% | 0.392% | 0.327% | 0.386% | 0.323% | sign-off ir |
| core_clk skew at ss, flops and SRAM clock pins, fast and slow mode | at most 0.7 ns; project 0.50 ns | 0.488 ns (sign-off's extraction 0.537 ns) | the same layout | 0.674 ns | the same layout | final stage's clock gate, `make check-clocks` |
| core_clk insertion at ss, fast / slow | at most 3.8 ns; flow gate 3.70 ns | 3.617 / 3.675 ns | the same layout | 3.546 / 3.603 ns | the same layout | final stage's clock gate |
| sys_clk insertion / skew at ss | at most 3.0 / 0.5 ns | 2.572 / 0.112 ns | the same layout | 2.573 / 0.112 ns | the same layout | `make check-clocks` |
| fence registers after their macro's `clk1`, worst fence | at or after (project) | +0.239 ns | checked at 90 MHz | -0.264 ns | checked at 90 MHz | `make fence-clocks` |
| half-cycle read estimate with 3.0 ns to data, worst macro | at least +1.3 ns (project; 3.0 held +1.0) | +1.388 ns | checked at 90 MHz | +1.070 ns | checked at 90 MHz | `make check-read-margin` |
| clock gate enables, setup / hold, every mode, ss and ff | slack >= 0 | +2.706 / +0.708 ns | checked at 90 MHz | +2.855 / +0.639 ns | checked at 90 MHz | `make check-gate-enables` |
| mode switching, 40 switches, shortest core_clk phase, routed netlist with and without delays | half the fast period, 5.556 / 6.667 ns | 5.515 ns at ss, passed | 6.626 ns, passed | 5.515 ns, passed | 6.626 ns, passed | own clock switch checks |
| scan shift through every chain and four-state reset check, with and without routed delays (ss, tt, ff) | pass | passed | the same netlist | passed | the same netlist | own tests |
| outline and pins | release 1.x's, 3,120.18 x 2,080.80 um | equal | the same layout | equal | the same layout | own abstract check |
| floorplan and scan (utilization, channels, pin sides, macro orientation, chains, routing layers) | 45%, channels at least 55 um, signals on met1 to met4 | passed | the same layout | passed | the same layout | own floorplan check |
| placed cells / cell area | about 38,000 | 44,437 / 519,612 um2 | the same layout | 43,265 / 512,278 um2 | the same layout | sign-off placement |
| spare cells, share, worst reach | 1 to 2%, about 200 um | 792 in 132 clusters, 1.81%, 194.0 um | the same layout | 792, 1.86%, 194.0 um | the same layout | own spare check |
| equivalence of the routed netlist with the RTL, scan held off | proved | proved | the same netlist | proved | the same netlist | routed netlist's proof |
| coverage, lines / branches | 90% | 98.66% / 97.12% | 98.66% / 97.12% | 98.66% / 97.12% | 98.66% / 97.12% | sign-off coverage |
| mutants, all / control, locked bench alone | 85% / 70% | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| DRC, LVS, antennas, router checks | none | none, density rules included | none | none | none | sign-off |

Closed in release 3.1:

- The core clock window (Microarchitecture, Clock tree balance): a clock branch for each fence,
  and a routed balance in rounds on extracted wires that brings every clock pin within 0.45 ns of
  the latest. Skew 0.674 to 0.488 ns, worst read +1.070 to +1.388 ns, 90 MHz setup +0.542 to
  +1.040 ns, each held by a gate that was seen to fail on a tightened bar.
- The plan's independent review and the faults of the first sign-off trials (review rows 69 to
  78), among them the scan enable's slew after a repair took its buffers out, hold into the
  fences, and the flow's extraction without the kit's via resistances.
- The README describes the current release only.

Open:

- `make check-clocks` fails on sign-off's own extraction, where the core_clk skew is 0.537 ns
  against the project's 0.50 ns (the flow's extraction gives 0.488 ns, and the specification's
  0.7 ns holds on both); the slow mode's insertion there is 3.711 ns, over the flow's 3.70 ns gate
  and within the specification's 3.8 ns. It stands in `signoff/pending` with three attempts:
  the window balance, the kit's via resistances, and a window narrowed to 0.40 ns
  ([run 47](runs/run47_narrow_window.rst), worse). The balance moves (0.12 to 0.34 ns) are too
  coarse for the room under the latest sink.
- The fence aim is a best effort: lane 0's target `clk1` ends 0.06 ns before the balance window's
  start, and not every fence reaches within 0.10 ns of the latest.
- The balance cost 1.0 mW of logic power at 90 MHz and 950 more hold buffers than release 3.0.
- The extra bench includes `tests/los_engine_ports.svh`, which sign-off's report does not list
  among the bench's inputs, so a change to that file alone does not show there.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

At 9ae87a0, release 3.1, it passed all 8 steps in 14.6 minutes from a clean clone with an empty
HOME. It runs
the sign-off command's lock, design, bench, coverage and mutant checks of the 90 MHz
configuration and the lock, design and bench checks of the 75 MHz one, the flow through placement
at 90 MHz, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design, the project's floorplan, scan and spare checks, the four-state reset check, the
four-state check of the clock gates' enables and the clock switch check on the RTL at both fast
periods. `make signoff` rebuilds everything from a clean checkout to GDS and hand-off views,
proves the routed netlist equal to the RTL, runs both grades' whole sign-off side by side (with
`SIGNOFF_FLAGS=--record` or `--release` as needed, and `SIGNOFF_CONFIG_JOBS=1` to judge them one
after the other, as release runs do, since their routing checks together can exhaust 47 GB) and the project's own checks, and reports
every step. `make model` runs the two Murphi models (outside CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco eco_shift final` | the flow stages at 90 MHz, each from the one before, under `build/flow/`; `final` stops above 3.70 ns of core_clk insertion at ss |
| `make views` | GDS with pins on both datatypes, abstract LEF, netlist with and without supplies, SPEF and SDF per corner, Liberty per mode and corner, SDC per mode at 90 MHz and the fast mode's at 75 MHz, in `build/flow/views/` (listed in the [integration notes](doc/integration.rst)) |
| `make signoff` | everything above, then both configurations' whole sign-off and the own checks; with `ECO_NAME` set, an ECO's layout and sign-off after them |
| `make early`, `make equivalence` | the early sign-off run on the placed design, and the proof of the placed netlist |
| `make check-floorplan`, `make check-clocks`, `make check-abstract` | the floorplan and scan targets, the clock targets on the routed layout, and the final abstract against release 1.x's (`floorplan/release1_abstract.lef`) |
| `make equivalence-routed`, `make test-clock-switch-sdf` | the routed netlist's proof, and the timed clock switch check at ss, tt and ff at both fast periods |
| `make release-signoff RELEASE=1.0`, `1.1`, `2.0`, `2.1`, `2.2`, `3.0` or `3.1` | a released commit rebuilt and signed off in a worktree under `build/release/` |
| `make check-spares`, `make check-read-margin` | the spare cells against the floorplan that placed them, and the half-cycle read estimate of every macro |
| `make check-gate-enables`, `make test-enables-known` | setup and hold into the 132 clock gates' enables in every mode at ss and ff, and the four-state check of those enables through each reset |
| `make test-scan-shift`, `make test-x-after-reset`, `make test-clock-switch` | the scan shift through every chain of the routed netlist, and the four-state reset check and the clock switch check on the RTL |
| `make test-scan-shift-sdf`, `make test-x-after-reset-sdf` | the scan shift and the reset check on the routed netlist with the SDF of ss, tt and ff |
| `make fence-clocks`, `make picture`, `make clock-picture` | the read-side fences' clock arrival against their macro's read clock, the layout picture above and the gated clock picture |
| `make eco-layout`, `make eco-signoff`, `make eco-picture`, `make check-eco-base` | an ECO named by `ECO_NAME` on the released database whose final DEF has the MD5 `ECO_BASE_DEF_MD5` (none on the mainline; metal revision 2, release 2.2, stands at e078f76) |
| `make model` | the Murphi models of the slot pipeline and of the mode switch |

The 75 MHz configuration reads a design description that make writes from `design.json` with the
13.333 ns fast clock (`build/design/los_engine_75mhz.json`), so a run of
`signoff run signoff/los_engine.toml` by hand needs `make build/design/los_engine_75mhz.json`
first. `make ci` and `make signoff` make it. `build/` is a link to a folder outside the checkout,
made by hand (for example `ln -s /var/cache/montilla-los/build build`). A plain folder serves in CI.

Required tools: the sign-off command `signoff` (the project's sign-off, and only SIGNOFF PASS
signs off), OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3, git and
rumur for the models. The synthesis, layout, simulation and equivalence tools and their versions
are listed in [Tools](tools/README.rst), which also says which one runs each step.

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
| `doc/` | specification, interface, microarchitecture, models, integration notes, review table, releases |
| `runs/` | table of layout runs, a record of each run that decided something, and the sign-off records |
