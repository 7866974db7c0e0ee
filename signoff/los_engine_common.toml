# Parts of both speed grades' sign-off configurations that follow the implementation

[files]
synth = "build/flow/synth/los_engine.v"
def = "build/flow/final/los_engine.def"
gds = "build/flow/final/los_engine.gds"

# The flow's copies of the abstract, with a gate area on each input pin for antenna checks, and
# of the typical timing view, with every input pin held to 0.5 ns. The view's own 0.04 ns limit
# on the address and mask pins is met by no cell, and the timer takes no slew limit on a pin
# from the constraints, so the 0.5 ns limit stands in the view. No pin keeps a limit that no cell
# meets, so none is listed under timing.macro_pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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
to = ["u_clock_reset.u_sys_reset_sync.stage1_q"]
reason = "packet port reset pin, into the first stage of its synchronizer alone, which asserts and releases the sys-side reset at sys_clk edges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset_sync.stage1_q", "u_clock_reset.u_core_reset_sync.stage2_q",
      "u_clock_reset.u_clock_mux.u_fast_sync.stage1_q", "u_clock_reset.u_clock_mux.u_fast_sync.stage2_q",
      "u_clock_reset.u_clock_mux.u_slow_sync.stage1_q", "u_clock_reset.u_clock_mux.u_slow_sync.stage2_q",
      "u_clock_reset.u_clock_mux.fast_enable_q", "u_clock_reset.u_clock_mux.slow_enable_q",
      "u_clock_reset.u_sys_core_reset_sync.stage1_q"]
reason = "core reset pin: it clears the core reset synchronizer and the clock mux's leg registers at once, since core_clk stops during the reset, and reaches the sys side only through the first stage of a synchronizer that asserts and releases at sys_clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_ready_q"]
reason = "core ready level, set in the first core cycle after the core reset's release, taken into sys by the status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.word[*].word_q"]
reason = "result FIFO words, read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.word_q"]
reason = "configuration word held stable from the request until the acknowledge, taken when the synchronized request arrives"

# gated register groups and core resets during a dump, at the ports
[[extra_bench]]
top = "gated_loads_tb"
files = ["tb/los_model_pkg.sv", "tests/gated_loads_tb.sv"]
inc = ["tests"]
plusargs = ["+test=flags", "+test=resets"]
