# Flow settings, by stage

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set design los_engine

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
# run-time copies of the typical view without the 0.04 ns pin slew limit, and of the abstract
# with a gate area on each input pin
set sram_lib $flow_dir/lib/$sram_master.lib
set sram_lef $flow_dir/lib/$sram_master.lef
set site unithd
set row_height 2.72
set site_width 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
# cells that break the implant spacing rule (npc.2) beside some neighbours: conb_1 as the kit
# notes say, and2_0 as the second whole sign-off run found (three markers, each at an and2_0)
set npc_padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# timing view of the flow
set sdc_file constraints/los_engine.sdc
set ::MODE fast
# speed grade of the layout, the 180 MHz comb pair
set ::GRADE [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 90}]

# floorplan
# outline fixed at the RTL freeze: 45% utilization in a 3:2 rectangle, derived in the specification
set die_width 3120.18
set die_height 2080.80
set core_margin_x 19.78
set core_margin_y 19.04
set channel 55.0
set north_lane_order {0 2 1 3}
set north_orient R180
set reference_orient R180
set reference_channel_above 200.0
set reference_channel_between 250.0
# bank logic of the reference block placed west of it, its channels left to the wires
set reference_logic_west 1
set macro_halo 4.0
set tap_distance 14
set sram_grid 6.9
set sram_grid_offset 0.8

# read-side fences under each SRAM: rows, margin beyond the outer data-out pins, and the most
# that synthesis may fill, which leaves room for sizing and repair
set bank_fence_rows 12
set bank_fence_margin 34.0
set bank_fence_utilization 0.55

# a read-side fence's region and group name, from its bank's instance name
proc read_fence_name {bank} {
  return "read_[string map {\\ {} [ {} ] {} . _} $bank]"
}

# clock fences at the clock pins
set fence_width 40.0
set fence_height [expr {10 * 2.72}]

# pins, as the released abstract has them
set pin_reference floorplan/release1_abstract.lef

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch 27.2
set ring_width 5.0
set ring_spacing 2.0

# placement
set signal_layers met1-met4
set clock_layers met3-met4
set place_density 0.50
# Placed setup target with ideal clocks. At 90 MHz the worst slack fell by 0.47 and 0.75 ns from
# placement to the routed database in the first two runs, so the placed repair aims above zero.
set placed_setup_margin 0.3
set scan_chains 8

# clock tree
# The core clock trunk runs from the mux at the south-west corner to a central tap in an even
# number of strong inverter stages, and branches from there to taps over the register groups
# and the macros. Branches are balanced within the skew aim.
set clock_trunk_cell sky130_fd_sc_hd__clkinv_16
set clock_hub_cell sky130_fd_sc_hd__clkinv_8
set clock_hub_fanout 12
set clock_branch_cell sky130_fd_sc_hd__clkbuf_16
set clock_branch_repeat_distance 1500.0
set clock_trunk_spacing 1200.0
set clock_trunk_width 1
set clock_logic_columns 6
set clock_logic_rows 6
set clock_group_extent 400.0
set clock_cluster_size 40
set clock_cluster_diameter 150
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_balance_cell sky130_fd_sc_hd__clkbuf_2
set clock_balance_strong_cell sky130_fd_sc_hd__clkbuf_8
set clock_gate_group_size 8
set clock_gate_group_extent 150.0
set clock_gate_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_gate_leaf_size 16
set clock_skew_aim 0.2
# Every core clock pin lies this far at most below the latest on the routed layout: the
# project's skew gate of 0.50 ns less a guard for the repairs that follow the balance.
set clock_balance_window 0.45
set clock_balance_rounds 5
# rise of each balance move at ss, from trials on release 3.1's routed layout
set clock_tap_small_rise 0.12
set clock_tap_strong_pad_rise 0.17
set clock_tap_pad_rise 0.25
set clock_branch_pad_rise 0.34
set clock_gate_pad_rise 0.21
# A fence's registers aim this close to the latest sink, so that their macro's read clock has
# room before them inside the window.
set clock_fence_aim 0.1
# least advance of a macro's read clock (clk1) over its fence's registers, for the half-cycle read
set clock_read_advance 0.2
# A tap buffer drives the leaf buffers of its group, whose input edge at ss it may slow to this,
# which keeps the registers' own edges well inside sign-off's 0.15 ns at tt.
set clock_tap_max_slew 0.35
set clock_tap_sizes {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set clock_balance_reserve 0.3
set clock_repeater_cell sky130_fd_sc_hd__clkbuf_8
set clock_port_register_cell sky130_fd_sc_hd__clkbuf_2
# Sign-off holds clock pins to 0.15 ns at the typical corner. On the same load the clock cells'
# rising edges are 1.5 to 1.6 times as slow at the slow corner, which the flow times, so the
# clocks are held to 0.22 ns there.
set clock_max_slew 0.22
set hold_margin 0.10
# Setup repair after the tree and on the routed database aims 0.2 ns above zero. At 90 MHz the
# routed worst slack moved by up to 0.7 ns between runs that differed only in pin positions.
set setup_margin 0.2
# Repairs on the routed database. Setup aims at the 90 MHz configuration's goal of +0.785 ns with
# a guard, and hold at +0.10 ns with a guard for sign-off's extraction, which read hold into a
# fence 45 ps under the flow's figure.
set routed_setup_margin 0.9
set routed_hold_margin 0.13

# routing
# Capacity held back on the lower layers, where the cells' pins and rails crowd the tracks, so
# that the global routes leave the detailed router room.
set route_adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30

# finishing
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set extraction_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# Resistance of one cut of each via layer in ohms, the kit's figures from the extraction section
# of its Magic technology file. The technology LEF gives none, and extraction without them put
# some clock branches 0.07 ns earlier than sign-off's extraction does.
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# hand-off views, one session a corner
set view_libraries [dict create slow $slow_lib typ $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib fast $fast_lib]
set view_rules [dict create slow max typ nom fast min]
