# Routed netlist with supply connections, and the abstract held to the database's ports

source flow/settings.tcl

set views_dir $flow_dir/views
read_db $flow_dir/final/$design.odb

write_verilog -include_pwr_gnd -remove_cells [concat $fill_masters [list $tap_master]] \
  $views_dir/${design}_power.v

# abstract against the ports
set lef_file $views_dir/$design.lef
set lef [open $lef_file]
set abstract [read $lef]
close $lef
set lef_pins {}
foreach {line name} [regexp -all -inline -line -- {^\s*PIN\s+(\S+)} $abstract] {
  lappend lef_pins $name
}
set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
set missing [lmap port $ports {expr {$port in $lef_pins ? [continue] : $port}}]
set extra [lmap pin $lef_pins {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing] || [llength $extra] || [llength $lef_pins] != [llength $ports]} {
  error "views: $lef_file has [llength $lef_pins] pins for [llength $ports] ports, missing {$missing}, extra {$extra}"
}
foreach {supply use} {VPWR POWER VGND GROUND} {
  if {![regexp -- "PIN $supply\\s+DIRECTION INOUT ;\\s+USE $use ;\\s+PORT\\s+LAYER met" $abstract]} {
    error "views: $lef_file has no $use pin $supply with shapes"
  }
}
if {![regexp -line -- {^\s*OBS\s*$} $abstract]} {
  error "views: $lef_file has no obstructions"
}
puts "views: $lef_file has the [llength $ports] ports, both supply pins and obstructions"
