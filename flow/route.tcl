# Routing: global route, antenna repair, detailed route on met1 to met4

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl

read_db $flow_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $flow_dir/route

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
global_route -congestion_report_file $flow_dir/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# slew and load on the global routes
# A buffer sized on the placement estimate can meet a route that runs round or over a macro (a
# buf_1 drove 420 um over a reference macro to its din0[8] at 2.5 ns), so the limits are repaired
# again here, before any wire is drawn, and the new buffers get routes of their own.
# The reset trees stay as placed: this repair also buffers nets ahead of reset pins against
# switching neighbours, which strung the far fences' core reset through 40 buffers and left its
# recovery check 0.14 ns.
set reset_nets {}
set waiting {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {reset_sync\.(late\.)?stage[23]_q} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend waiting [[$inst findITerm Q] getNet]
  }
}
while {[llength $waiting]} {
  set waiting [lassign $waiting net]
  if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
  dict set reset_nets [$net getName] [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv|mux2|mux2i)_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend waiting [$output getNet]
      }
    }
  }
}
puts "route: [dict size $reset_nets] reset tree nets held"
global_route -start_incremental
set_dont_touch [dict values $reset_nets]
# The detailed routes come out longer than these estimates, so slew is repaired with 20% to spare:
# a buffer repaired to 1.5 ns here drove 924 um into a fence register at 1.44 ns on the flow's
# extraction and 1.51 ns on sign-off's. scan_en is held by case analysis, under which the repair
# skips its tree, so it is freed for this step: a leaf of 97 flag registers had ended at 1.504 ns
# at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch [dict values $reset_nets]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators

# antennas, with margin for what detailed routing changes
# Metal bridges go first, since they add no cell, and diodes and the other repairs take what is
# left. The crossing nets to and from the read-side fences took 526 diodes without the bridges.
repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas

# detailed route
detailed_route -output_drc $flow_dir/route/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
check_antennas -report_file $flow_dir/route/antenna.rpt

write_db $flow_dir/route/$design.odb
write_def $flow_dir/route/$design.def
