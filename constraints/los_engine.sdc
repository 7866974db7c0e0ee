# Montilla-LOS engine, fast, slow and shift modes

if {[info exists ::MODE]} {
  set sdc_mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set sdc_mode $::env(MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  error "los_engine.sdc: set MODE to fast, slow or shift"
}
if {$sdc_mode ni {fast slow shift}} {
  error "los_engine.sdc: unknown mode $sdc_mode"
}
# speed grade: the fast frame clock of the 180 MHz comb pair (90) or of the 150 MHz pair (75)
if {[info exists ::GRADE]} {
  set sdc_grade $::GRADE
} elseif {[info exists ::env(GRADE)]} {
  set sdc_grade $::env(GRADE)
} else {
  error "los_engine.sdc: set GRADE to 90 or 75"
}
switch $sdc_grade {
  90 { set sdc_fast_period 11.111 }
  75 { set sdc_fast_period 13.333 }
  default { error "los_engine.sdc: unknown grade $sdc_grade" }
}
# setup uncertainty 3% of the period
set sdc_fast_setup [format %.3f [expr {0.03 * $sdc_fast_period}]]
set sdc_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock mux cells
set sdc_fast_gate_enable [get_pins -hierarchical *u_clock_mux?u_fast_gate/B]
set sdc_slow_gate_enable [get_pins -hierarchical *u_clock_mux?u_slow_gate/B]
set sdc_core_clock_pin [get_pins -hierarchical *u_clock_mux?u_merge/Y]

# frame clocks
create_clock -name fr_fast -period $sdc_fast_period [get_ports fr_fast_clk]
create_clock -name fr_slow -period 20.0 [get_ports fr_slow_clk]
set_clock_uncertainty -setup $sdc_fast_setup [get_clocks fr_fast]
set_clock_uncertainty -setup 0.60 [get_clocks fr_slow]

# packet clock
create_clock -name sys_clk -period 16.0 [get_ports sys_clk]
set_clock_uncertainty -setup 0.48 [get_clocks sys_clk]

# test clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]

# mode selection
switch $sdc_mode {
  fast {
    set sdc_core_master fr_fast
    set sdc_core_source fr_fast_clk
    set sdc_core_setup $sdc_fast_setup
    # functional mode, the glitch-free mux passes fr_fast_clk alone
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 $sdc_fast_gate_enable
    set_case_analysis 0 $sdc_slow_gate_enable
  }
  slow {
    set sdc_core_master fr_slow
    set sdc_core_source fr_slow_clk
    set sdc_core_setup 0.60
    # functional mode, the glitch-free mux passes fr_slow_clk alone
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 $sdc_fast_gate_enable
    set_case_analysis 1 $sdc_slow_gate_enable
  }
  shift {
    set sdc_core_master scan_clk
    set sdc_core_source scan_clk
    set sdc_core_setup 1.20
    # scan shift, scan_clk drives the core through its own leg and the packet side through its mux
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# core clock
# The tree builder stops on a generated clock at the mux output (CTS-0114), so core_clk is
# created once the tree is built. Before that the selected clock reaches the core through the mux.
if {$sdc_tree_built} {
  # mux output, one source per mode
  create_generated_clock -name core_clk -source [get_ports $sdc_core_source] \
    -master_clock [get_clocks $sdc_core_master] -divide_by 1 $sdc_core_clock_pin
  set_clock_uncertainty -setup $sdc_core_setup [get_clocks core_clk]
  set sdc_core core_clk
  set_propagated_clock [all_clocks]
} else {
  set sdc_core $sdc_core_master
}
set_clock_uncertainty -hold 0.05 [all_clocks]

# asynchronous clocks
# Each pair of unrelated clocks keeps a bound of one fast frame period, so that Gray pointers,
# handshakes and the mux leg enables settle within a destination cycle. Hold is not checked
# across them. A synchronizer absorbs an early arrival, and the handshake word and the FIFO
# entries are held stable from before their qualifier crosses until they are read.
switch $sdc_mode {
  fast  { set sdc_groups [list [list fr_fast $sdc_core] fr_slow sys_clk] }
  slow  { set sdc_groups [list [list fr_slow $sdc_core] fr_fast sys_clk] }
  shift { set sdc_groups [list [list scan_clk $sdc_core] fr_fast fr_slow] }
}
foreach sdc_from $sdc_groups {
  foreach sdc_to $sdc_groups {
    if {$sdc_from eq $sdc_to} continue
    # crossing between asynchronous clocks, bounded
    set_max_delay $sdc_fast_period -ignore_clock_latency -from [get_clocks [lsort -unique $sdc_from]] -to [get_clocks [lsort -unique $sdc_to]]
    # crossing between asynchronous clocks, synchronized at the destination
    set_false_path -hold -from [get_clocks [lsort -unique $sdc_from]] -to [get_clocks [lsort -unique $sdc_to]]
  }
}

# asynchronous resets
# core_rst_n clears the core reset synchronizer and the clock mux's leg registers at once. On the
# sys side each pin reaches only the first stage of a synchronizer that asserts and releases the
# sys-side reset at sys_clk edges. Its release is timed by the recovery and removal checks, and its
# assertion, which the timer stops at clear pins, by make check-reset-assertion. The pins keep a
# bound but no hold check. In shift mode the scan bypass takes the pins straight to
# every register's set and clear pin, and the tester holds them inactive while the chains shift,
# so there too the bound stands and no removal check is kept.
set sdc_resets [get_ports {core_rst_n sys_rst_n}]
# reset pins, bounded
set_max_delay $sdc_fast_period -ignore_clock_latency -from $sdc_resets
# reset pins, into synchronizers and the clock mux's leg registers
set_false_path -hold -from $sdc_resets

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# SRAM, typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# slew limit
# Every SRAM input pin is held to 0.5 ns, the macro view's own default, because its setup and
# hold tables stop at 0.04 ns of slew. The timer takes no slew limit on a pin from here, so the
# limit stands in the flow's copy of the macro's timing view, which sign-off reads too.
set_max_transition 1.5 [current_design]

# block edge
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

source /opt/signoff/sdc.tcl

# ports by mode
set sdc_adc [get_ports {adc_tgt_data[*] adc_ref_data[*]}]
set sdc_pkt_in [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]
set sdc_pkt_out [get_ports {pkt_out_data[*] pkt_out_last pkt_out_valid pkt_in_ready}]
set sdc_scan_in [get_ports {scan_in[*]}]
set sdc_scan_out [get_ports {scan_out[*]}]

if {$sdc_mode eq "shift"} {
  # test pins
  set sdc_test [at_mean_arrival scan_clk]
  set sdc_test_in [concat $sdc_scan_in [get_ports {scan_en scan_mode}]]
  set_input_delay {*}$sdc_test -max 12.0 $sdc_test_in
  set_input_delay {*}$sdc_test -min 0.0 $sdc_test_in
  set_output_delay {*}$sdc_test -max 12.0 $sdc_scan_out
  set_output_delay {*}$sdc_test -min 0.0 $sdc_scan_out

  # The converter and packet pins carry no data while the chains shift, so they keep only a
  # bound and no hold check.
  set sdc_idle_in [concat $sdc_adc $sdc_pkt_in]
  # functional inputs in shift mode, bounded
  set_max_delay $sdc_fast_period -ignore_clock_latency -from $sdc_idle_in
  # functional inputs in shift mode, no hold check
  set_false_path -hold -from $sdc_idle_in
  # functional outputs in shift mode, bounded
  set_max_delay $sdc_fast_period -ignore_clock_latency -to $sdc_pkt_out
  # functional outputs in shift mode, no hold check
  set_false_path -hold -to $sdc_pkt_out
} else {
  # converters, from the selected frame clock
  set sdc_frame [at_mean_arrival $sdc_core]
  set sdc_adc_max [expr {$sdc_mode eq "fast" ? 6.0 : 9.0}]
  set_input_delay {*}$sdc_frame -max $sdc_adc_max $sdc_adc
  set_input_delay {*}$sdc_frame -min 1.0 $sdc_adc

  # packet port
  set sdc_sys [at_mean_arrival sys_clk]
  set_input_delay {*}$sdc_sys -max 6.4 $sdc_pkt_in
  set_input_delay {*}$sdc_sys -min 0.0 $sdc_pkt_in
  set_output_delay {*}$sdc_sys -max 6.4 $sdc_pkt_out
  set_output_delay {*}$sdc_sys -min 0.0 $sdc_pkt_out

  # The tester drives and reads the chains in shift mode alone, so in the functional modes the
  # scan inputs keep only a bound and no hold check. The scan outputs are held low there by a gate
  # on scan_mode and have no path.
  # chain inputs in the functional modes, bounded
  set_max_delay $sdc_fast_period -ignore_clock_latency -from $sdc_scan_in
  # chain inputs in the functional modes, no hold check
  set_false_path -hold -from $sdc_scan_in
}
