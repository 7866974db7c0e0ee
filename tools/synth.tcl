# Synthesis of the design named by a design description, at the slow corner.
# Usage: gatesyn tools/synth.tcl DESIGN_JSON NETLIST LIBRARY_DIR

lassign $argv design_json netlist library_dir

proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\\\]\]*)\\\]" $text -> body]} {
    error "synthesis: no list \"$key\" in the design description"
  }
  regexp -all -inline {"[^"]*"} $body
}

set handle [open $design_json]
set description [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
set sources [lmap name [json_list $description files] { string trim $name \" }]
set include_dirs [lmap name [json_list $description inc] { string trim $name \" }]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# libraries, SRAM last
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cell_lib
read_liberty $library_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef -library $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef -library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Scan and enable flops are left to the scan insertion after the floorplan, which swaps each
# plain flop for its scan twin.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach dir $include_dirs {
  read_rtl -include $dir
}
read_rtl -top $top $sources
link_design $top

# the clock-switch check probes the core clock net by name
set_dont_touch [get_nets core_clk]

# constraints of the fast mode, the tightest one
set MODE fast
read_sdc -read_dir /opt/signoff constraints/los_engine.sdc

synthesize -effort medium

report_cell_usage -flat
report_design_area
report_checks -path_count 10

file mkdir [file dirname $netlist]
write_netlist -flat $netlist
