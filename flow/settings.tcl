# Flow settings, by stage

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set design los_engine
set_thread_count 8

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
# run-time copy of the typical view without the 0.04 ns pin slew limit
set sram_lib $flow_dir/lib/$sram_master.lib
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# timing view of the flow
set sdc_file constraints/los_engine.sdc
set ::MODE fast

# floorplan
set utilization 0.45
set aspect 1.5
# scan, taps and placement repair on the synthesized cell area, as measured
set cell_growth 1.42
set core_margin 20.0
set channel 55.0
set bank_channel 80.0
set macro_halo 4.0
set tap_distance 14
set sram_grid 6.9
set sram_grid_offset 0.8

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.2
set ring_width 5.0
set ring_spacing 2.0

# placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.60
set scan_chains 8
