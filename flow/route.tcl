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
