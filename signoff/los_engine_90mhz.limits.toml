# Montilla-LOS ranging engine, 90 MHz speed grade: the specification's
# sign-off limits for the 180 MHz comb pair, on the release outline

kind = "block"
kit = "sky130hd"

# a ceiling at twice the planned 38,000 placed cells, as for the 75 MHz grade
cells = 76000

[limits]
ir_drop_pct = 3

# drop at 90 MHz with 8 mW in each SRAM macro at 75 MHz, scaled with the
# clock to 9.6 mW: the macro's Liberty gives 4.99 mW from its free-running
# clock pins at 90 MHz, and this setting adds the rest
[power]
mode = "fast"
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.61

# signals on met1 to met4, grid on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# the kit's density rules after fill
[decks]
density = true

# crossings and asynchronous inputs
[timing]
max_delay_ns = 11.111

# core clock by mode: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["fast"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "core_clk"
modes = ["slow"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "fr_fast"
modes = ["fast", "slow", "shift"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

[[timing.clock]]
name = "fr_slow"
modes = ["fast", "slow", "shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "sys_clk"
modes = ["fast", "slow", "shift"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "scan_clk"
modes = ["fast", "slow", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# any other clock, in any mode, is held to the fastest
[[timing.clock]]
name = "*"
period_ns = 11.111
uncertainty_ns = [0.05, 0.333]

# converter inputs, from the selected frame clock; the converter's own
# output timing does not scale with the comb rate, so the 75 MHz grade's
# delays stand
[[timing.port]]
name = "adc_*"
modes = ["fast"]
input_ns = [1.0, 6.0]

[[timing.port]]
name = "adc_*"
modes = ["slow"]
input_ns = [1.0, 9.0]

# packet port on sys_clk
[[timing.port]]
name = "pkt_*"
modes = ["fast", "slow"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# test pins in scan shift, on scan_clk
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

# drivers and loads at the block edge, clocks included
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# sustained throughput, two points per channel per core cycle
[[goal]]
figure = "bench_points_per_cycle"
min = 2.0

# the release outline, so the grade drops into the chip top unchanged:
# 3,120.18 by 2,080.80 um
[[goal]]
figure = "die_area_um2"
min = 6450000
max = 6530000
