# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with a 75 MHz core
clock and three modes (fast, slow, scan shift) on one layout and one clock tree.

![layout](doc/images/layout.png)

The picture is drawn from the release layout's final DEF by `flow/picture.tcl` (`make picture`).

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which adds only documents to commit 257ea13. Its figures
come from run 19 (`runs/run19_release.rst`): a `make signoff` from a clean checkout of commit
257ea13, whose whole sign-off run (`signoff run signoff/los_engine.toml --release`) gave SIGNOFF
PASS with nothing open, and whose own checks all passed. The sign-off figures were recorded
(`--record`, `runs/signoff.csv`) by a whole run on the same layout just before. Figures that include an SRAM
pin rest on the macro's typical-only timing model and are estimates.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| throughput, points per channel per core cycle | at least 2 | 2.000 | bench, workload run |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast / slow / shift | slack >= 0 | +0.967 / +4.656 / +2.568 ns | sign-off slack |
| hold at the worst corner, 50 ps uncertainty, fast / slow / shift | slack >= 0 | +0.138 / +0.138 / +0.138 (ff) ns | sign-off slack |
| core_clk insertion at ss, fast / slow mode | at most 3.8 ns (flow gate 3.70) | 3.523 / 3.581 ns (estimate) | own clock script |
| core_clk skew at ss, both modes | at most 0.7 ns | 0.455 ns (estimate) | own clock script |
| core_clk insertion / skew at tt and ff, slow mode | 3.8 / 0.7 ns | 2.004 / 0.280 and 1.350 / 0.198 ns | own clock script |
| sys_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.281 / 0.119 ns | own clock script |
| worst slew at SRAM input / clock pins, ss / tt / ff | 0.5 ns, clock pins 0.15 ns at tt | 0.352 / 0.084, 0.206 / 0.054, 0.146 / 0.041 ns (estimate) | flow final report, views |
| converter inputs, packet port, scan port budgets | 6.0 / 9.0 / 1.0, 6.4, 12.0 ns | as specified, from the mean clock arrival | sign-off sdc |
| mode switching: 40 switches, shortest core_clk phase | at least 6.67 ns, no slot corrupted | 6.667 ns on the RTL and the zero-delay routed netlist; with routed delays 6.642 ns at ss and 6.636 ns at ff, equal to the mux's own phase before any switch; 12 windows checked | own clock switch checks |
| outline, fixed at the RTL freeze | 3:2, die area 6,450,000 to 6,530,000 um2 | 3,120.18 x 2,080.80 um, 6,492,471 um2, aspect 1.4995 | sign-off placement, goals |
| utilization (cells, taps, macros over the core) | 45% | 45.2% (44.2% without taps) | sign-off placement, own floorplan check |
| placed standard cells (without taps, fill, decap) | about 38,000 | 39,879 at placement (+4.9%), 41,566 final; fit half-width 1 | flow report, sign-off placement |
| routing layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, own floorplan check |
| static IR drop, 8 mW per SRAM | at most 3% per rail | 0.04% (0.71 mV), fed at the block's met5 pins (estimate) | sign-off ir |
| power at 75 MHz, workload | - | 131.7 mW, of which SRAMs 64.0 mW and the clock network 23.2 mW (estimate) | sign-off power |
| DRC, LVS, antennas, router checks | none | none | sign-off drc, lvs, antenna, routing |
| equivalence of the routed netlist with the RTL, scan held off | proved | 507 of 507 compare points, none open | equivalence checker, `make signoff` |
| coverage, lines / branches | 90% | 98.2% / 96.3% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 90% / 85% (27 of 30, 17 of 20) | sign-off mutants |
| scan: eight chains within 10% | 10% | 1,155 to 1,156 flops, shift simulated through every chain | own floorplan check, scan shift |

## Status

Closed in this release:

- The tracking loop's reset gains are KP 11 and KI 15, which keep the Interface's gain rule at the
  reset run of 32,768 pulses, and the loop recovers by itself after four lost reference results,
  going back to the last step that kept the peak. A review of that change found seven more
  points (review table, later changes, rows 7 to 13); the error is now taken round the window,
  the integrator keeps eight fraction bits, and the Interface covers the corner cases. The bench
  showed the frozen RTL's runaway, and shows the new loop settle within 0.25 slot from 1.5 slots
  off at the reset gains and recover from a loop driven away without a restart.
- The RTL freeze moved from ff123c8 to a6c1110 for that change, the last commit to touch `rtl/`.
- core_clk insertion at ss is 3.523 ns (fast) and 3.581 ns (slow), against 3.746 and 3.793 ns
  before, because far branches no longer hang on one driver and each SRAM clock pin has its own
  tap. The flow stops before the GDS above 3.70 ns in either mode.
- Every SRAM input pin is held to 0.5 ns, the macro view's own default, in the flow's and the
  sign-off's copy of the view, and repaired to it.
- The outline is fixed at the freeze's 3,120.18 x 2,080.80 um; the floorplan check fails on any
  other die.
- Hand-off views for every mode and corner, written one session each; the routed netlist is
  proved equal to the RTL; the clock switch check has run on the routed netlist with routed
  delays at ss and ff.

Open points and weaknesses, none of which the sign-off command fails:

- The SRAM timing, the SRAM pin slews and clock arrivals, power and IR drop rest on the macro's
  typical-only model and are estimates. The drop is static and fed at the block's own met5 pins.
- The placed count is 39,879 against the planned 38,000 at the smallest fit half-width, because
  the fit path keeps two mirror banks per channel and the loop change added about 500 cells.
- Six mutants survive within the bars, the same six as in run 12 (reasons in
  `runs/run10_signoff.rst`); none is in the loop.
- The bench's loop test at the reset gains writes STEP_FAST 0x400080 rather than the reset
  0x400000, because at exactly 1.0 the stimulus samples every slot at one fraction and the fit
  moves only in whole slots (`runs/run18_loop.rst`).
- Not reached by the bench: the fourth lost result in the same cycle as a run start that is
  itself a reload, a found result while the loop is disabled, and a result after STOP; the
  integrator's saturation and the upper step clamp are uncovered lines.
- With routed delays the mux's own high phase is 6.642 ns at ss and 6.636 ns at ff, up to 31 ps
  under half the fast period, before any switch, because the rise and fall delays differ. The timed switch check holds
  every phase to that, less 1 ps, rather than to 6.67 ns. It drops the timing checks of the
  synchronizers' first stages and the recovery and removal checks of the clock mux's leg enables,
  whose data input holds the reset value when the reset is released.
- The routed netlist's proof compares 507 points (outputs and macro pins) with the registers left
  free, not register by register.
- Not run: the kit's density rules (the sign-off command leaves them out unless asked), the
  typical corner of the timed switch check, and the scan-shift and reset checks with delays.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design, the project's floorplan and scan check, the four-state reset check and the
clock switch check on the RTL. `make signoff` rebuilds everything from a clean checkout to GDS and
hand-off views, proves the routed netlist equal to the RTL, runs the whole sign-off (with
`SIGNOFF_FLAGS=--record` or `--release` as needed) and the project's own checks, and reports
every step. `make model` runs the two Murphi models (outside CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco eco_shift final` | the flow stages, each from the one before, under `build/flow/`; `final` stops above 3.70 ns of core_clk insertion at ss |
| `make views` | GDS with pins on both datatypes, abstract LEF, netlist with and without supplies, SPEF and SDF per corner, Liberty per mode and corner, SDC per mode, in `build/flow/views/` (listed in `doc/integration.rst`) |
| `make signoff` | everything above, then the whole sign-off and the own checks |
| `make equivalence-routed`, `make test-clock-switch-sdf` | the routed netlist's proof, and the timed clock switch check at ss and ff |
| `make model` | the Murphi models of the slot pipeline and of the mode switch |

`build/` is a link to a folder outside the checkout, made by hand (for example
`ln -s /var/cache/montilla-los/build build`); a plain folder serves in CI.

Required tools: the sign-off command `signoff` (the project's sign-off: only SIGNOFF PASS signs
off), OpenROAD and KLayout for pictures and the GDS merge, Verilator, Python 3 and rumur for the
models. The synthesis, layout, simulation and equivalence tools and their versions are listed in
`tools/README.rst`, which also says which one runs each step.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, reference model, behavioural SRAM model for simulation |
| `tests/` | own checks: clock switching with and without delays, four-state reset check, scan shift |
| `model/` | Murphi models |
| `constraints/` | one SDC for the three modes, and the script that counts the endpoints of each exception |
| `flow/` | the layout scripts, one per stage, the hand-off view scripts, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, own check scripts |
| `doc/` | specification, interface, microarchitecture, models, integration notes, review table |
| `runs/` | table of layout runs and a record of each run that decided something |
