# Release 1.1: the clipping flags as a functional ECO on the release 1.0 layout, under the same
# limits
include = "signoff/los_engine.limits.toml"
design = "build/eco1/src/design.json"

[files]
synth = "build/eco1/flow/synth/los_engine.v"
def = "build/eco1/flow/final/los_engine.def"
gds = "build/eco1/flow/final/los_engine.gds"

[[mode]]
name = "fast"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "fast" }

[[mode]]
name = "slow"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "slow" }

[[mode]]
name = "shift"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "shift" }

# The flow's copies of the abstract, with a gate area on each input pin for antenna checks, and
# of the typical timing view, with every input pin held to 0.5 ns. The view's own 0.04 ns limit
# on the address and mask pins is met by no cell, and the timer takes no slew limit on a pin
# from the constraints, so the 0.5 ns limit stands in the view. No pin keeps a limit that no cell
# meets, so none is listed under timing.macro_pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/eco1/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/eco1/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
model = ["build/eco1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# scan lockup latch where a chain passes from the sys flops to the core flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last sys flop's bit for half a scan clock so that the clock skew between the two trees cannot shift a bit twice"

# scan chains are stitched after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement, so the chains exist only in the layout"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.ack_q", "u_config_cdc.request_q", "u_result_fifo.rd_gray_q", "u_result_fifo.wr_gray_q"]
reason = "four-phase handshake levels of the configuration crossing, and the result FIFO's Gray-coded pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_slot_pipeline.dump.dumping", "u_slot_pipeline.mapper.core_running"]
reason = "core state levels read by the register file to refuse commands; they change at most once per command"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_regs.select_slow"]
gated_by = ["u_clock_reset.u_clock_mux.fast_enable_q", "u_clock_reset.u_clock_mux.slow_enable_q"]
reason = "clock mux select, taken by each frame-clock leg through its own synchronizer; a leg asks to turn on only while the other leg's enable is low, and the select moves only after the switch sequence has seen both legs settle, so the two never change together"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_mux.fast_enable_q", "u_clock_reset.u_clock_mux.slow_enable_q"]
gated_by = ["u_config_regs.select_slow"]
reason = "each clock mux leg's enable, taken by the other leg's synchronizer for the interlock and by the sys side as the mux status"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n"]
to = ["u_clock_reset.u_sys_reset_sync.stage1_q", "u_clock_reset.u_sys_reset_sync.stage2_q"]
reason = "packet port reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_clock_reset.core_ready_q"]
reason = "core reset pin, released through a synchronizer in each domain it resets; core ready follows the synchronized release"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.memory_q"]
reason = "result FIFO words, read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.word_q"]
reason = "configuration word held stable from the request until the acknowledge, taken when the synchronized request arrives"


# The ECO starts from the release's final layout and keeps its ports, pins, outline, placement
# and clock tree.
[frozen]
start = "build/flow/final/los_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 14 flops of the clipped flags join the clock tree. The release cells that fed only the old
# inputs of word bits 29 and 28 in the result FIFO are removed as dead logic, by the names that
# the ECO stage lists in build/eco1/flow/final/eco_removed.txt.
except = [
  "u_slot_pipeline.gate_tgt.clipped*",
  "u_slot_pipeline.gate_ref.clipped*",
  "u_slot_pipeline.clips.*",
  "u_fit_path.wr_run_clipped_q*",
  "u_fit_path.u_peak_fit.close_clipped*",
  "u_fit_path.u_result_path.held_clipped*",
  "_29670_", "_29715_", "_29753_", "_29761_", "_29763_", "_29764_", "_29765_", "_29766_",
  "_29767_", "_29768_", "_29769_", "_29771_", "_29779_", "_29834_", "_29835_", "_29836_",
  "_29884_", "_29885_", "_29886_", "_29934_", "_29935_", "_29936_", "_29985_", "_29986_",
  "_29987_", "_30035_", "_30036_", "_30037_", "_30086_", "_30087_", "_30088_", "_30133_",
  "_30134_", "_30135_", "_30182_", "_30183_", "_30231_", "_30232_", "_30233_", "_30280_",
  "_30281_", "_30282_", "_30329_", "_30330_", "_30331_", "_30332_", "_30377_", "_30378_",
  "_30426_", "_30427_", "_30428_", "_30429_", "_30473_", "_30474_", "_30518_", "_30519_",
  "_30520_", "load_slew21478", "load_slew21479", "load_slew23056", "rebuffer24464", "rebuffer24465", "remap25190", "remap25191",
]
reason = "the clipped flags' new flops join the core clock tree at their nearest leaves; the gates removed drove only the result FIFO's old inputs of word bits 29 and 28, which the patch replaces"

# ECO targets, derived from the patch's figures (runs/run20_eco1.rst): no release cell moves or
# changes size; at most 1.25 times the 538 cells of the copied cones are added; no more cells go
# than the 243 of the changed bits' whole cones in the release; at most three times the 714 nets
# that the cones create or read are routed again
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 672

[[goal]]
figure = "cells_removed"
max = 243

[[goal]]
figure = "nets_rerouted"
max = 2142

# faults for the bench and the own checks on the ECO
[[fault]]
name = "clipped_flags_swapped"
build = "sed -i -e 's/held_clipped   <= {fit_clipped_ref, fit_clipped_tgt};/held_clipped   <= {fit_clipped_tgt, fit_clipped_ref};/' build/eco1/src/rtl/result_path.sv"
fails = "bench"

[[fault]]
name = "packet_last_not_reset"
build = "sed -i -e '0,/^ *pkt_out_last *<= 1.b0;/{//d}' build/eco1/src/rtl/packet_port.sv"
command = "make test-x-after-reset DESIGN_JSON=build/eco1/src/design.json TEST_DIR=build/tests/eco1"
says = "X AFTER RESET FAIL"

[[fault]]
name = "reference_macro_flipped"
build = "sed -i -e '0,/bank_ref.memory.macro sky130_sram/{//s/ ) S ;/ ) FS ;/}' build/eco1/flow/final/los_engine.def"
command = "make check-floorplan FLOORPLAN_DEF=build/eco1/flow/final/los_engine.def SCAN_CHAIN_FILE=build/eco1/flow/final/scan_chains.txt"
says = "FAIL macro_orientation"
needs = ["build/eco1/flow/final/los_engine.def", "build/eco1/flow/final/scan_chains.txt"]

[[fault]]
name = "clock_insertion_gate_tightened"
build = "sed -i -e 's/^CLOCK_INSERTION_GATE_NS := 3.70/CLOCK_INSERTION_GATE_NS := 3.00/' Makefile"
command = "make check-insertion FLOW_DIR=build/eco1/flow"
says = "FAIL insertion gate"
needs = ["build/eco1/flow/final/los_engine.def", "build/eco1/flow/final/los_engine_slow.spef"]

[[fault]]
name = "clock_enable_late_sdf"
build = "sed -i '/INSTANCE u_clock_reset\\\\.u_clock_mux\\\\.u_fast_enable)/,/^ )$/s/(IOPATH B X ([^)]*) ([^)]*))/(IOPATH B X (7.000::7.000) (7.000::7.000))/' build/eco1/flow/views/los_engine_ss_100C_1v60.sdf"
command = "make test-clock-switch-sdf CLOCK_SWITCH_SDF_CORNERS=ss FLOW_DIR=build/eco1/flow SIM_NETLIST=build/eco1/flow/final/los_engine.v TEST_DIR=build/tests/eco1"
says = "CLOCK SWITCH CHECK FAIL"
needs = ["build/eco1/flow/views/los_engine_ss_100C_1v60.sdf", "build/eco1/flow/final/los_engine.v"]
