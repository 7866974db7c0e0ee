# Montilla-LOS ranging engine

`los_engine` is the dual-comb linear optical sampling engine of a fiber time-transfer ASIC. It
takes four 12-bit samples per channel per core cycle from the target and reference detectors,
weights each pulse into a 16-bit cross-correlation point, places the points in a 2,048-slot
equivalent-time window per channel held in eight 512x32 SRAMs, averages the window over up to
256 frames, fits each peak and corrects the slot step with a PI loop. Configuration and results
share one 32-bit valid/ready packet port. The block is one flat sky130hd layout with a 75 MHz core
clock and three modes (fast, slow, scan shift) on one layout and one clock tree.

![layout](doc/images/layout.png)

The picture is generated from the final DEF by `flow/picture.tcl` (`make picture`).

## Targets and results

Figures come from the third whole sign-off run (`signoff run signoff/los_engine.toml`, verdict
SIGNOFF PASS) and the project's own checks, both on the layout of commit fa1d7c6. Figures that
include an SRAM pin rest on the macro's typical-only timing model and are estimates.

| target (the specification's) | limit | measured | from |
|---|---|---|---|
| throughput, points per channel per core cycle | at least 2 | 2.000 | bench, workload run |
| setup at ss 1.60 V 100 C, 5% OCV, 3% uncertainty, fast / slow / shift | slack >= 0 | +1.060 / +4.632 / +2.001 ns | sign-off slack |
| hold at ff (worst corner), 50 ps uncertainty, fast / slow / shift | slack >= 0 | +0.142 / +0.142 / +0.146 ns | sign-off slack |
| core_clk insertion at ss, fast / slow mode | at most 3.8 ns | 3.746 / 3.793 ns (estimate) | own clock script |
| core_clk skew at ss, both modes | at most 0.7 ns | 0.409 ns (estimate) | own clock script |
| core_clk insertion / skew at tt and ff | 3.8 / 0.7 ns | 2.125 / 0.232 and 1.387 / 0.135 ns | own clock script |
| sys_clk insertion / skew at ss | 3.0 / 0.5 ns | 2.313 / 0.107 ns | own clock script |
| converter inputs, packet port, scan port budgets | 6.0 / 9.0 / 1.0, 6.4, 12.0 ns | as specified, from the mean clock arrival | sign-off sdc |
| mode switching: 40 switches, shortest core_clk phase | at least 6.67 ns, no slot corrupted | 6.667 ns on the RTL and on the routed netlist, slot sums and records checked | clock-switch check, bench switch run |
| utilization (cells, taps, macros over the core) | 45% | 45.1% (44.1% without taps) | sign-off placement, own floorplan check |
| outline | 3:2 | 3120.18 x 2080.80 um die, aspect 1.4995 | sign-off placement |
| placed standard cells (without taps, fill, decap) | about 38,000 | 39,114 at placement, 40,863 final; fit half-width 1 | flow report, sign-off placement |
| routing layers | signals met1 to met4, grid met4 and met5 | as specified | sign-off routing, own floorplan check |
| static IR drop, 8 mW per SRAM | at most 3% per rail | 0.04% (0.71 mV), fed at the block's met5 pins (estimate) | sign-off ir |
| power at 75 MHz, workload | - | 130.4 mW, of which SRAMs 64.0 mW (estimate) | sign-off power |
| DRC, LVS, antennas, router checks | none | none | sign-off drc, lvs, antenna, routing |
| coverage, lines / branches | 90% | 98.1% / 96.2% | sign-off coverage |
| mutants caught, all / control | 85% / 70% | 90% / 85% | sign-off mutants |
| scan: eight chains within 10% | 10% | 1,146 to 1,147 flops, shift simulated through every chain | own floorplan check, scan shift |

## Status

The block is signed off: the whole sign-off run on commit fa1d7c6 gave SIGNOFF PASS in the
fast, slow and shift modes at ss, tt and ff, and every own check passed (floorplan and scan
targets, clock insertion and skew, scan shift through every chain on the routed netlist, the
four-state reset check, and 40 mode switches on the routed netlist). `signoff/pending` is empty.
A `make signoff` from a clean checkout of commit 099a8d0 rebuilt the layout and repeated the same
figures, with SIGNOFF PASS (31 checks, the record check included) and every own check passing.
`make ci` passes from a clean clone in about six minutes.
The RTL is frozen as of commit ff123c8; a later RTL change needs a reason from a report, a review
or a failing test.

Open points, none of which the sign-off command fails:

- A review of the changes made after the first review found that the tracking loop's reset gains
  (KP 8, KI 12) are unstable at the reset run length of 32,768 pulses: once enabled from 1.5 slots
  off the set point, the peak runs away and every result is lost. The Interface now gives the gain
  rule (KP 11 and KI 15 at that run length), and the bench's loop run shows those gains settle
  within 0.25 slot; the reset values and a recovery after lost results are unchanged (review
  table, later changes, row 1).
- The core clock insertion at ss has little margin in the slow mode (7 ps under 3.8 ns), and it
  rests on the SRAM clock pins' typical-only model.
- The placed count is 39,114 against the planned 38,000 at the smallest fit half-width, because
  the fit path keeps two mirror banks per channel.
- Power and IR drop are estimates: the SRAM's power is the Liberty's clock-pin power plus the
  locked 3.84 mW per macro, and the drop is fed at the block's own met5 pins.
- Three mutants survive in the all-modules draw and three in the control draw (within the bars);
  the runs page (sign-off record) says why each is out of reach of a test at the ports.
- The equivalence proof in CI covers the placed netlist; the routed netlist is compared by the
  sign-off command's equiv and rtl checks, where 142 of 28,035 points rest on random cycles.
- Not run: the kit's density rules (the sign-off command leaves them out unless asked), and any
  simulation of the routed netlist with delays; the mode-switch and scan-shift runs on the routed
  netlist use the cells' models without delays.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through
placement, the equivalence check of the placed netlist against the RTL, the early sign-off run on
the placed design and the project's floorplan and scan check. `make signoff` rebuilds everything
from a clean checkout to GDS and hand-off views, runs the whole sign-off and the project's own
checks, and reports every step. `make model` runs the two Murphi models (outside CI).

| target | result |
|---|---|
| `make synth floorplan pdn place cts route eco final` | the flow stages, each from the one before, under `build/flow/` |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode in `build/flow/views/` |
| `make signoff` | everything above, then the whole sign-off and the own checks |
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
| `tests/` | own checks: clock switching, four-state reset check, scan shift |
| `model/` | Murphi models |
| `constraints/` | one SDC for the three modes |
| `flow/` | the layout scripts, one per stage, and their settings |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, the specification's locked limits, pending list, own check scripts |
| `doc/` | specification, interface, microarchitecture, models, integration notes, review table |
| `runs/` | table of layout runs and a record of each run that decided something |
