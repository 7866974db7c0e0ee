# Floorplan, scan and clock targets of los_engine

# outline, fixed at the RTL freeze, and the utilization measured in it
set fixed_die_width 3120.18
set fixed_die_height 2080.80
set target_utilization_pct 45.0
set utilization_tolerance_pct 3.0
set target_aspect 1.5
set aspect_tolerance 0.02

# size, placed standard cells without taps, fill and decap
set target_cells 38000
set cells_tolerance 0.15

# macros, told apart by channel and lane as the floorplan script does
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8
set macro_count 8
set target_macro_pattern {(?i)(tgt|target)}
set reference_macro_pattern {(?i)(ref|reference)}

# Orientation is restated here from the flow settings: every macro is turned by 180 degrees,
# so that its read port faces south with its address pins at the west end.
set macro_orientations {
  tgt,0 R180 tgt,1 R180 tgt,2 R180 tgt,3 R180
  ref,0 R180 ref,1 R180 ref,2 R180 ref,3 R180
}

# every read_data bit of a bank within this distance of the data-out pin that it samples, along
# x plus y
set read_capture_bits 32
set read_capture_limit_um 50.0

# pin sides and the corner pins
set pins_west_south_half {adc_*}
set pins_north {pkt_* sys_clk sys_rst_n}
set pins_south {scan_in* scan_out* scan_mode scan_en}
set pins_sw_corner {fr_fast_clk fr_slow_clk core_rst_n scan_clk}
set corner_distance_um 300.0

# signals on met1 to met4
set top_signal_layer met4

# scan
set chain_count 8
set chain_balance 0.10
# spare flops stay out of the chains
set unscanned_flop_patterns {*u_clock_mux?* spare_*}
set spare_pattern spare_*

# clock insertion and skew in ns, from the clock input pin of each functional mode
set clock_limits {core_clk {3.8 0.7} sys_clk {3.0 0.5}}
set clock_ports {
  fast {core_clk fr_fast_clk sys_clk sys_clk}
  slow {core_clk fr_slow_clk sys_clk sys_clk}
}
set clock_macro_pins {core_clk 16 sys_clk 0}
