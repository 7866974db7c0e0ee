# Placement: global, scan chains, electrical repair, detailed

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
source flow/report.tcl

read_db $flow_dir/pdn/$design.odb

# constraints, every one of which must match
# A pattern that finds nothing only draws a warning from the timer and the constraint is
# dropped, so any warning while the file is read stops the stage.
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) STA-.*$} $sdc_messages message]} {
  error "place: $sdc_file does not read cleanly: $message"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement, timed at both corners
# Nets are weighted by slack, but the placer keeps none of its own buffering and sizing, which
# grew the netlist by a fifth on this sparse die.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# capture registers under their pins
# Global placement leaves some read_data bits a hundred microns or more along their fence, pulled
# by the window read-back. Each bit goes under the data-out pin that it samples, even bits in the
# fence's top row and odd bits in the next, since the pins are closer than a flop's width.
# Legalization later moves them by a site or two.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_dbu [expr {round($row_height * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  if {![regexp {^(.*)\.memory\.macro$} [$macro getName] -> bank]} {
    error "place: [$macro getName] is not a bank's memory"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$bank.read_data" $name] != 0} continue
    if {![regexp {^read_data\\?\[([0-9]+)\\?\]} [string range $name [string length "$bank."] end] -> bit]} continue
    set pin [$macro findITerm "dout1\[$bit\]"]
    set group [$inst getGroup]
    if {$pin eq "NULL" || $group eq "NULL"} {
      error "place: $bank has no data-out pin or no fence for read_data bit $bit"
    }
    set fence_top [[lindex [[$group getRegion] getBoundaries] 0] yMax]
    set box [$pin getBBox]
    set width [[$inst getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
    set y [expr {$fence_top - (1 + $bit % 2) * $row_dbu}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
if {$moved != 256} {
  error "place: $moved capture registers found, not 256"
}
puts "place: $moved capture registers under their pins"

# scan chains by location
file mkdir $flow_dir/place
scan_stitch $scan_chains $flow_dir/place/scan_chains.txt
# the lockup latches come after the grid, so their supplies are joined here
global_connect

# a buffer at every port, and slew, load and fanout limits
# scan_mode is held by case analysis in every mode, so port buffering and repair would skip it
# and the scan_out gates that it holds low, yet it reaches the test muxes at both ends of the
# die. It is freed for these two steps, which give it and the gates' outputs buffers, and held
# again before the timing repair, which would otherwise time the test clock paths as
# functional ones.
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_mode]

# setup repair at the placed target
# The margin below zero aims the repair at the placed target rather than at zero slack, since
# the repair after the tree closes the rest.
repair_timing -setup -setup_margin $placed_setup_margin -skip_last_gasp

# legalization
set_placement_padding -masters $npc_padded_masters -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of every cell and macro
set block [ord::get_db_block]
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unpowered < 10} {
        puts "place: [$inst getName] [[$iterm getMTerm] getName] is not on a [string tolower $type] net"
      }
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "place: $unpowered supply pins unconnected"
}
check_power_grid -net VPWR
check_power_grid -net VGND

# results at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage place

# unconstrained endpoints
# The timer lists a data pin that only a set_max_delay bounds (the chain inputs in the
# functional modes), so a listed pin counts only if it has no slack at all.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set endpoint_listing [utl::redirectStringEnd]
set unconstrained 0
foreach line [split $endpoint_listing \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq "" || [get_property $endpoint slack_max] eq "INF"} {
    puts "place: $name is unconstrained"
    incr unconstrained
  }
}
if {$unconstrained > 0} {
  error "place: $unconstrained unconstrained endpoints"
}

write_db $flow_dir/place/$design.odb
write_def $flow_dir/place/$design.def
write_verilog $flow_dir/place/$design.v
