# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with three modes
(fast, slow, scan shift) and one clock tree. It runs the core at 90 MHz in the fast mode for the
180 MHz comb pair and is signed off at 75 MHz for the 150 MHz pair as well, on release 1.x's
outline and pins. The current release, 3.0, lays out release 2.2's function again with 132 clock
gates over 3,512 of its 9,267 registers, which cut the logic power on the workload by about 24%
at both grades. Earlier releases and what each left open are in [Releases](doc/releases.rst).

![layout](doc/images/layout.png)

The picture is drawn from release 3.0's final DEF (runs 39 and 40, MD5 5ce69300...) by
`flow/picture.tcl` (`make picture`). The grey bars under the macros are the read-side fences.
The core clock's gated branches are drawn in [Microarchitecture](doc/microarchitecture.rst), Power.

## Status

Release 3.0 is commit cdd781c, and it is signed off at both grades. A clean clone of it, in an
empty build folder, ran `make signoff SIGNOFF_FLAGS=--release` in one piece
([run 40](runs/run40_release30_whole.rst), 57 min). Both configurations passed under the release
bars (SIGNOFF PASS, 31 checks at 90 MHz with faults 15 of 15, 30 at 75 MHz, record included), and
every own check passed (18 of 18 steps). [Run 39](runs/run39_release30.rst) before it passed the
same, but its 90 MHz faults check ran out of disk space and passed in a second run of that
configuration alone. Both runs' final DEF has the MD5 5ce69300..., and every figure of run 40's
sign-off reports equals run 39's but the simulation time. Commits after cdd781c change documents,
run records and shared script code, and after them the layout came out byte for byte the same.

The table gives release 3.0 (cdd781c) against the specification's targets and the project's own.
Figures of the layout itself, which both grades share, stand in the 90 MHz column. Figures that
include an SRAM pin rest on the macro's typical-only model and are estimates.

| target | limit | 90 MHz (11.111 ns) | 75 MHz (13.333 ns) | from |
|---|---|---|---|---|
| throughput, points per channel per core cycle | at least 2 | passed | passed | sign-off goals, runs 39 and 40 |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast mode | slack >= 0 | +0.542 ns | +2.697 ns | sign-off slack, runs 39 and 40 |
| setup in the slow and shift modes | slack >= 0 | passed | passed | sign-off slack, runs 39 and 40 (the records quote no figure) |
| hold, 50 ps uncertainty, worst corner | slack >= 0 | +0.144 ns | +0.144 ns | sign-off slack, runs 39 and 40 |
| logic power on the workload (`power_mw - macro_power_mw`) | at most 71.9 / 60.2 mW (release 2.2 less 15%) | 64.56 mW (-23.7%) | 54.08 mW (-23.7%) | sign-off goals, runs 39 and 40 |
| power on the workload, SRAMs included | - | 141.35 mW | 118.09 mW | sign-off power, runs 39 and 40 |
| static IR drop per rail, fed at both ends of every met5 strap | at most 3% (8 mW per SRAM at 75 MHz, 9.6 at 90) | 0.386% | 0.323% | sign-off ir, runs 39 and 40 |
| the same, fed at every met5 pin shape | - | 0.047% (0.851 mV) | 0.039% (0.709 mV) | sign-off power and ir alone on run 40's database |
| core_clk insertion at ss, fast / slow | at most 3.8 ns (flow gate 3.70) | 3.546 / 3.603 ns | the same layout | own clock script, runs 39 and 40 |
| core_clk skew at ss, flops and SRAM clock pins | at most 0.7 ns | 0.674 ns | the same layout | own clock script, runs 39 and 40 |
| sys_clk insertion at ss | at most 3.0 ns | 2.573 ns | the same layout | own clock script, run 40 |
| clock gate enables, setup / hold, every mode, ss and ff | slack >= 0 | at least +2.855 / +0.639 ns | checked at 90 MHz | own gate enable check, runs 39 and 40 |
| half-cycle read estimate with 3.0 ns to data, worst macro | at least +1.0 ns | +1.070 ns | checked at 90 MHz | own read margin check, runs 39 and 40 |
| mode switching, 40 switches, shortest core_clk phase, routed netlist with and without delays | half the fast period, 5.556 / 6.667 ns | passed | passed | own clock switch checks, run 40 |
| scan shift through every chain and four-state reset check, with and without routed delays (ss, tt, ff) | pass | passed | the same netlist | own tests, run 40 |
| outline and pins | release 1.x's, 3,120.18 x 2,080.80 um | equal | the same layout | own abstract check, run 40 |
| floorplan and scan (utilization, channels, pin sides, macro orientation, chains, routing layers) | 45%, channels at least 55 um, chains within 10%, signals on met1 to met4 | passed | the same layout | own floorplan check, run 40 |
| placed cells / cell area | about 38,000 | 43,265 / 512,278 um2 (spares included) | the same layout | sign-off placement, runs 39 and 40 |
| spare cells, clusters, share, worst reach | 1 to 2%, about 200 um | 792 in 132 of six, 1.86%, 194.0 um | the same layout | own spare check, runs 39 and 40 |
| equivalence of the routed netlist with the RTL, scan held off | proved | proved | the same netlist | routed netlist's proof, run 40 |
| coverage, lines / branches | 90% | 98.66% / 97.12% | 98.66% / 97.12% | sign-off coverage, runs 39 and 40 |
| mutants, all / control, locked bench alone | 85% / 70% | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants, runs 39 and 40 |
| DRC, LVS, antennas, router checks | none | none, density rules included | none | sign-off, runs 39 and 40 |

Closed in release 3.0:

- Clock gating (Microarchitecture, Power): 132 `sdlclkp_4` gates through `rtl/clock_gate.sv`
  over the slot flags, the result FIFO's words, the mirror entries and the configuration shadow.
  The locked bench passes unchanged at 90 and 75 MHz on RTL and netlists, and the power goals of
  both configurations pass.
- Every enable is known after each reset alone and together (`make test-enables-known`), and the
  enables' setup and hold are checked by `make check-gate-enables`.
- An extra bench of the gated groups at the ports (`tests/gated_loads_tb.sv`) catches near variants
  of two mutant survivors. The locked bench alone reaches 27 of 30.
- The supply feed at the strap ends, the new spare mix and review rows 57 to 68. The integration
  notes give the changes for the chip top and how to tell 3.0 from 2.2 (ID unchanged).
- Sizing for power was tried and not taken ([run 41](runs/run41_power_sizing.rst)). The resizer's
  power recovery in the tree stage resized nothing with 0.5 or 0.8 ns of setup margin kept, and
  with none it saved 0.06 mW of logic power for 0.215 ns of the 90 MHz margin.

Open:

- The skew (0.674 of 0.7 ns) and the worst read (+1.070 of +1.0 ns) have little margin. The
  skew is the registers' own spread (earliest `u_config_shadow.pend_shift_ref[3]` at 2.872 ns,
  latest a slot flag at 3.546 ns at ss, run 40), which the read clocks do not set, so only a
  closer balance inside the register branches would widen it. The worst read is lane 2's target
  macro, whose fence registers are clocked up to 0.26 ns before its `clk1`. A branch of its own
  for each fence, timed to its macro's `clk1`, would widen it (review row 68).
- The extra bench includes `tests/los_engine_ports.svh`, which sign-off's report does not list
  among the bench's inputs, so a change to that file alone does not show there.
- Nothing else is open.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

At 5d5e54d it passed all 8 steps in 18.5 minutes from a clean clone with an empty HOME. It runs
the sign-off command's lock, design, bench, coverage and mutant checks of the 90 MHz
configuration and the lock, design and bench checks of the 75 MHz one, the flow through placement
at 90 MHz, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design, the project's floorplan, scan and spare checks, the four-state reset check, the
four-state check of the clock gates' enables and the clock switch check on the RTL at both fast
periods. `make signoff` rebuilds everything from a clean checkout to GDS and hand-off views,
proves the routed netlist equal to the RTL, runs both grades' whole sign-off side by side (with
`SIGNOFF_FLAGS=--record` or `--release` as needed) and the project's own checks, and reports
every step. `make model` runs the two Murphi models (outside CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco eco_shift final` | the flow stages at 90 MHz, each from the one before, under `build/flow/`; `final` stops above 3.70 ns of core_clk insertion at ss |
| `make views` | GDS with pins on both datatypes, abstract LEF, netlist with and without supplies, SPEF and SDF per corner, Liberty per mode and corner, SDC per mode at 90 MHz and the fast mode's at 75 MHz, in `build/flow/views/` (listed in the [integration notes](doc/integration.rst)) |
| `make signoff` | everything above, then both configurations' whole sign-off and the own checks; with `ECO_NAME` set, an ECO's layout and sign-off after them |
| `make early`, `make equivalence` | the early sign-off run on the placed design, and the proof of the placed netlist |
| `make check-floorplan`, `make check-clocks`, `make check-abstract` | the floorplan and scan targets, the clock targets on the routed layout, and the final abstract against release 1.x's (`floorplan/release1_abstract.lef`) |
| `make equivalence-routed`, `make test-clock-switch-sdf` | the routed netlist's proof, and the timed clock switch check at ss, tt and ff at both fast periods |
| `make release-signoff RELEASE=1.0`, `1.1`, `2.0`, `2.1`, `2.2` or `3.0` | a released commit rebuilt and signed off in a worktree under `build/release/` |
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
