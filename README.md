# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with three modes
(fast, slow, scan shift) and one clock tree. It runs the core at 90 MHz in the fast mode for the
180 MHz comb pair and is signed off at 75 MHz for the 150 MHz pair as well, on release 1.x's
outline and pins. The current release, 3.3, lays release 3.2's RTL out again with a routed setup
repair that sizes cells and adds no buffers, which brings the cell count back within the project's
bound. Earlier releases and what each left open are in [Releases](doc/releases.rst).

![layout](doc/images/layout.png)

The picture is drawn from release 3.3's final DEF (run 51, MD5 85a817c8...) by `flow/picture.tcl`
(`make picture`). The grey bars under the macros are the read-side fences. The core clock's gated
branches are drawn in [Microarchitecture](doc/microarchitecture.rst), Power.

## Status

Release 3.3 is commit 4ae0999, which adds the sign-off record to the layout's commit 7aec43c. The
commits between them change documents and run records only, and later commits change documents,
run records, the release target and a comment of the routed ECO script, after which the layout
rebuilt byte for byte the same. A clean clone of 7aec43c, in an empty
build folder, ran `make signoff SIGNOFF_FLAGS=--record` with the two configurations judged one
after the other ([run 51](runs/run51_record33.rst), 72 min). Both configurations passed (SIGNOFF
PASS, 30 checks at 90 MHz with faults 17 of 17 and goals 5 of 5, 29 at 75 MHz); the record check
reads N/A in a run that writes the record, and the run wrote `runs/signoff.csv`. Of the 22 own
steps 20 passed; the two that failed are the misses listed under Open and in `signoff/pending`, so
release 3.3 is signed off by the sign-off command at both grades with two own checks open.
A clean clone of 4ae0999 then ran `make signoff SIGNOFF_FLAGS=--release`
([run 52](runs/run52_release33.rst), 81 min). Both configurations passed under the release bars,
the record check included (31 and 30 checks), every sign-off figure equals run 51's, and the own
steps gave the same 20 passes and two misses.

The table gives release 3.3 against the specification's targets and the project's own, with
release 3.2 (634eb0d, run 49) beside it. Figures of the layout itself, which both grades share,
stand in the 90 MHz columns. Figures that include an SRAM pin rest on the macro's typical-only
model and are estimates. Clock figures are the project's clock script at ss on the flow's
extraction unless marked. Setup figures are sign-off's worst over setup and recovery checks.

| target | limit | 3.3 at 90 MHz | 3.3 at 75 MHz | 3.2 at 90 MHz | 3.2 at 75 MHz | from (3.3) |
|---|---|---|---|---|---|---|
| throughput, points per channel per core cycle | at least 2 | 2 | 2 | 2 | 2 | sign-off goals, run 51 |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast mode | slack >= 0; +0.785 ns at 90 MHz (goal) | +0.943 ns | +3.098 ns | +1.072 ns | +3.175 ns | sign-off slack and goals |
| setup in the slow and shift modes | slack >= 0 | +3.175 / +1.344 ns | +3.175 / +3.566 ns | +3.175 / +1.284 ns | +3.175 / +3.506 ns | sign-off slack |
| hold, 50 ps uncertainty, worst corner | slack >= 0 (project +0.10 ns) | +0.158 ns | +0.158 ns | +0.155 ns | +0.155 ns | sign-off slack |
| logic power on the workload (`power_mw - macro_power_mw`) | at most 71.9 / 60.2 mW | 65.92 mW | 55.34 mW | 66.46 mW | 55.79 mW | sign-off goals |
| power on the workload, SRAMs included | - | 142.71 mW | 119.34 mW | 143.26 mW | 119.80 mW | sign-off power |
| static IR drop per rail, fed at both ends of every met5 strap | at most 3% | 0.401% | 0.335% | 0.403% | 0.337% | sign-off ir |
| core_clk skew at ss, flops and SRAM clock pins, fast and slow mode | at most 0.7 ns; project 0.50 ns | 0.437 ns; sign-off's extraction 0.505 ns, **missed** against the project's 0.50 | the same layout | 0.441 ns; sign-off's extraction 0.506 ns, missed | the same layout | final stage's clock gate, `make check-clocks` |
| core_clk insertion at ss, fast / slow | at most 3.8 ns; flow gate 3.70 ns | 3.566 / 3.594 ns | the same layout | 3.569 / 3.596 ns | the same layout | final stage's clock gate |
| sys_clk insertion / skew at ss | at most 3.0 / 0.5 ns | 2.566 / 0.067 ns | the same layout | 2.566 / 0.068 ns | the same layout | final stage's clock gate |
| fence registers after their macro's `clk1`, worst fence | at or after (project) | +0.214 ns | checked at 90 MHz | +0.216 ns | checked at 90 MHz | `make fence-clocks` |
| half-cycle read estimate with 3.0 ns to data, worst macro | at least +1.3 ns (project) | +1.426 ns | checked at 90 MHz | +1.429 ns | checked at 90 MHz | `make check-read-margin` |
| clock gate enables, setup / hold, every mode, ss and ff | slack >= 0 | +2.527 / +0.681 ns | checked at 90 MHz | +2.456 / +0.706 ns | checked at 90 MHz | `make check-gate-enables` |
| sys-side reset assertion, to the packet outputs / to every register, ss | slack >= 0 | +3.591 / +1.640 ns | checked at 90 MHz | +3.592 / +1.637 ns | checked at 90 MHz | `make check-reset-assertion` |
| mode switching, 40 switches, shortest core_clk phase, routed netlist with delays | half the fast period, 5.556 / 6.667 ns | 5.500 ns at ss, **missed** | 6.611 ns, **missed** | 5.499 ns, missed | 6.610 ns, missed | own clock switch check with SDF |
| mode switching on the RTL and on the routed netlist without delays | as above, no averaged slot corrupted | passed | passed | passed | passed | own clock switch checks |
| each reset alone between sys_clk edges, 72 resets, from an unknown and a random start | no register of the other domain and no packet output moves between edges; no write lost | passed | the same RTL | passed | the same RTL | `make test-reset-edges` |
| fit at h = 4 on runs of 727 to 732 cycles | no assertion fires; records and drops as the fit time gives | passed | the same RTL | passed | the same RTL | `make test-fit-h4` |
| scan shift through every chain and four-state reset check, with and without routed delays (ss, tt, ff) | pass | passed | the same netlist | passed | the same netlist | own tests |
| outline and pins | release 1.x's, 3,120.18 x 2,080.80 um | equal | the same layout | equal | the same layout | own abstract check |
| floorplan and scan (utilization, cell count, channels, pin sides, macro orientation, chains, routing layers) | 45%, about 38,000 cells (project: plus or minus 15%), channels at least 55 um, signals on met1 to met4 | passed, 43,384 function cells against 43,700 | the same layout | cell count missed (44,980), the rest passed | the same layout | own floorplan check |
| placed cells / cell area | about 38,000 | 44,176 (43,384 function cells) / 521,819 um2 | the same layout | 45,772 (44,980) / 532,326 um2 | the same layout | sign-off placement |
| spare cells, share, worst reach | 1 to 2%, about 200 um | 792 in 132 clusters, 1.83%, 194.0 um | the same layout | 792 in 132 clusters, 1.76%, 194.0 um | the same layout | own spare check |
| equivalence of the routed netlist with the RTL, scan held off | proved | proved | the same netlist | proved | the same netlist | routed netlist's proof |
| coverage, lines / branches | 90% | 98.68% / 96.87% | 98.68% / 96.87% | 98.68% / 96.87% | 98.68% / 96.87% | sign-off coverage |
| mutants, all / control | 85% / 70% | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off mutants |
| DRC, LVS, antennas, router checks | none | none, density rules included | none | none | none | sign-off |

Closed in release 3.3:

- The cell count. Release 3.2's final layout held 44,980 function cells against the project's
  43,700. Traced stage by stage against release 3.1 rebuilt ([run 50](runs/run50_cell_count.rst)):
  the stages up to the routed ECO held about as many cells as 3.1's, and one buffering step of
  the routed setup repair inserted 1,567 buffers for the last 28 endpoints. The routed repair now
  sizes cells alone (617 resized on this layout, no buffer), and release 3.3 holds 43,384
  function cells with the setup goal met (+0.943 ns against +0.785 ns).
- Interface, Resets, now gives what becomes of a register access taken at the last sys_clk edge
  before `core_rst_n` falls.

Open:

- The clock switch check on the routed netlist with the hand-off delays misses half the fast
  period at every corner: the shortest core_clk phase is 5.500 / 6.611 ns at ss, 5.507 / 6.618 ns
  at tt and 5.518 / 6.629 ns at ff (90 / 75 MHz), in the fast mode before any switch as after the
  switches. A rising `fr_fast_clk` edge reaches core_clk 38 to 56 ps later than a falling one, 37
  to 64 ps of it on the wire from the pin as the hand-off SDF gives it under the constraints'
  driving cell, so the top's clock driver sets most of it. It stands in `signoff/pending` under
  `test-clock-switch-sdf`. Meeting it needs a clock path whose rise and fall delays match to the
  picosecond at every corner; none was tried.
- `make check-clocks` fails on sign-off's own extraction, where the core_clk skew is 0.505 ns
  against the project's 0.50 ns (the flow's extraction gives 0.437 ns, and the specification's
  0.7 ns holds on both). It stands in `signoff/pending` with release 3.1's three attempts
  ([run 47](runs/run47_narrow_window.rst)); the balance moves (0.12 to 0.34 ns) are too coarse for
  the room under the latest sink.
- The cell count has little room. It lies 316 cells under the bound, and the routed ECO still
  adds its hold buffers (1,279 on this layout, 1,458 on release 3.1's) and antenna diodes, which
  the count includes, so a layout that needs more hold repair can come close to the bound.
- sys_clk must run while either reset pin is low, power-up included, since the sys-side
  synchronizers take the assertion through their flops (Interface, Resets).
- ID still reads 0x4C4F5302, so software cannot tell releases 3.1 to 3.3 apart by ID.
- The extra bench includes `tests/los_engine_ports.svh`, which sign-off's report does not list
  among the bench's inputs, so a change to that file alone does not show there.
- The exception counts in Specification, Timing exceptions, were taken on release 2.0's layout,
  the reset rows on release 3.2's. Their line numbers and several counts no longer match what
  `make exception-counts` gives on release 3.3 (4,450 reset pin endpoints in shift against the
  table's 4,451, 23 chain input endpoints against 12). The table has not been recounted.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

At f187578, which holds release 3.3's sources, it passed all 10 steps in 21.1 minutes from a
clean clone with an empty HOME, on an otherwise idle machine. That is a minute over the 20 minutes
that CI aims at, and the mutant and coverage checks take 17 of them. It runs the sign-off command's lock, design, bench, coverage and mutant
checks of the 90 MHz configuration and the lock, design and bench checks of the 75 MHz one, the flow through placement
at 90 MHz, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design, the project's floorplan, scan and spare checks, the four-state reset check, the
four-state check of the clock gates' enables, the reset edge test, the fit test at h = 4 and the
clock switch check on the RTL at both fast periods. `make signoff` rebuilds everything from a clean checkout to GDS and hand-off views,
proves the routed netlist equal to the RTL, runs both grades' whole sign-off side by side (with
`SIGNOFF_FLAGS=--record` or `--release` as needed, and `SIGNOFF_CONFIG_JOBS=1` to judge them one
after the other, as release runs do, since their routing checks together can exhaust 47 GB) and
the project's own checks, and reports every step. `make model` runs the two Murphi models (outside CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco eco_shift final` | the flow stages at 90 MHz, each from the one before, under `build/flow/`; `final` stops above 3.70 ns of core_clk insertion at ss |
| `make views` | GDS with pins on both datatypes, abstract LEF, netlist with and without supplies, SPEF and SDF per corner, Liberty per mode and corner, SDC per mode at 90 MHz and the fast mode's at 75 MHz, in `build/flow/views/` (listed in the [integration notes](doc/integration.rst)) |
| `make signoff` | everything above, then both configurations' whole sign-off and the own checks; with `ECO_NAME` set, an ECO's layout and sign-off after them |
| `make early`, `make equivalence` | the early sign-off run on the placed design, and the proof of the placed netlist |
| `make check-floorplan`, `make check-clocks`, `make check-abstract` | the floorplan and scan targets, the clock targets on the routed layout, and the final abstract against release 1.x's (`floorplan/release1_abstract.lef`) |
| `make equivalence-routed`, `make test-clock-switch-sdf` | the routed netlist's proof, and the timed clock switch check at ss, tt and ff at both fast periods |
| `make release-signoff RELEASE=1.0`, `1.1`, `2.0`, `2.1`, `2.2`, `3.0`, `3.1`, `3.2` or `3.3` | a released commit rebuilt and signed off in a worktree under `build/release/` (3.2's and 3.3's runs have not been made) |
| `make check-spares`, `make check-read-margin` | the spare cells against the floorplan that placed them, and the half-cycle read estimate of every macro |
| `make check-gate-enables`, `make test-enables-known` | setup and hold into the 132 clock gates' enables in every mode at ss and ff, and the four-state check of those enables through each reset |
| `make test-reset-edges`, `make check-reset-assertion` | each reset alone between sys_clk edges in mid-traffic on the RTL, from an unknown and a random start, and the timing of the sys-side reset assertion on the routed layout |
| `make test-fit-h4` | the fit at h = 4 on runs about as long as the fit, with the design's assertions on |
| `make test-scan-shift`, `make test-x-after-reset`, `make test-clock-switch` | the scan shift through every chain of the routed netlist, and the four-state reset check and the clock switch check on the RTL |
| `make test-scan-shift-sdf`, `make test-x-after-reset-sdf` | the scan shift and the reset check on the routed netlist with the SDF of ss, tt and ff |
| `make fence-clocks`, `make picture`, `make clock-picture` | the read-side fences' clock arrival against their macro's read clock, the layout picture above and the gated clock picture |
| `make eco-layout`, `make eco-signoff`, `make eco-picture`, `make check-eco-base` | an ECO named by `ECO_NAME` on the released database whose final DEF has the MD5 `ECO_BASE_DEF_MD5` (none on the mainline: the scripts stay in `flow/` outside the build and CI, and run at the release commits, release 1.1's functional ECO at c28c077 and metal revision 2, release 2.2, at e078f76) |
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
| `tests/` | own checks: clock switching, scan shift and the four-state reset check, each also with routed delays, the four-state check of the clock gates' enables, the reset edge test, the fit test at h = 4, the extra bench of the gated groups, and the damage scripts of the faults |
| `model/` | Murphi models |
| `constraints/` | one SDC for the three modes and both grades, and the script that counts the endpoints of each exception |
| `flow/` | the layout scripts, one per stage, the ECO and hand-off view scripts, and their settings |
| `floorplan/` | release 1.x's abstract, whose outline and pins every later release keeps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | both grades' sign-off configurations, the specification's locked limits, own check scripts |
| `doc/` | specification, interface, microarchitecture, models, integration notes, review table, releases |
| `runs/` | table of layout runs, a record of each run that decided something, and the sign-off records |
