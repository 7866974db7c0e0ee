# Floorplan: outline, SRAM rows, taps, pins and scan flops

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl

read_verilog $flow_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# measured area
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $sram_master} {
      lappend srams $inst
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $srams]"
}
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]

# outline
# The die and core are fixed at the RTL freeze, so that a netlist change moves no edge that the
# chip top has floorplanned around. The specification derives them (Floorplan, Outline), and the
# utilization follows the netlist.
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$die_width - $core_margin_x}]
set core_top [expr {$die_height - $core_margin_y}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_width [expr {4 * $sram_width + 3 * $channel + 2 * $channel}]
if {$core_width < $row_width} {
  error "floorplan: the core is [format %.1f $core_width] um wide and the north row needs [format %.1f $row_width] um"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/make_tracks.tcl

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization at synthesis %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM channel and lane from the instance name
proc sram_slot {inst} {
  set name [$inst getName]
  if {[regexp {(?i)(tgt|target)} $name]} {
    set channel tgt
  } elseif {[regexp {(?i)(ref|reference)} $name]} {
    set channel ref
  } else {
    error "floorplan: no channel in the SRAM name $name"
  }
  set numbers [regexp -all -inline {\d+} $name]
  if {![llength $numbers]} {
    error "floorplan: no lane in the SRAM name $name"
  }
  return "$channel,[lindex $numbers end]"
}

# top edge just under a limit, on the SRAM routing grid
proc sram_top {limit} {
  global sram_grid sram_grid_offset
  return [expr {floor(($limit - $sram_grid_offset) / $sram_grid) * $sram_grid + $sram_grid_offset}]
}

proc place_sram {inst left bottom orient} {
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round($left * $dbu) - [$box xMin]}] [expr {round($bottom * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

foreach inst $srams {
  set slot([sram_slot $inst]) $inst
}
foreach channel_name {tgt ref} {
  foreach lane {0 1 2 3} {
    if {![info exists slot($channel_name,$lane)]} {
      error "floorplan: no SRAM for $channel_name lane $lane"
    }
  }
}

# target channel, north row
# Positions run west to east, even bank first (lanes 0 and 2, then 1 and 3). The read port
# (port 1) faces south, toward the bank logic under the row, and its address pins sit at the
# west end of that edge. The write port faces the top channel.
# The row's west edge is rounded down to the site grid, so that the east channel keeps its full
# width.
set position_pitch [expr {$sram_width + $channel}]
set row_left [expr {floor(($core_right - $channel - 4 * $sram_width - 3 * $channel) / $site_width) * $site_width}]
set north_top [sram_top [expr {$core_top - $channel}]]
set north_bottom [expr {$north_top - $sram_height}]
for {set position 0} {$position < 4} {incr position} {
  set position_left($position) [expr {$row_left + $position * $position_pitch}]
  place_sram $slot(tgt,[lindex $north_lane_order $position]) $position_left($position) $north_bottom $north_orient
}
set row_right [expr {$position_left(3) + $sram_width}]

# reference channel, two by two on the east side
# The even bank (lanes 0 and 2) is the west column and the odd bank the east column, under the
# last two positions of the north row. Each row faces its read port south, into a channel that
# opens west to the logic, and its write port north. The channels are sized for the pins and
# the wires that leave them westward, so no channel carries two rows of read pins.
set upper_top [sram_top [expr {$north_bottom - $reference_channel_above}]]
set upper_bottom [expr {$upper_top - $sram_height}]
set lower_top [sram_top [expr {$upper_bottom - $reference_channel_between}]]
set lower_bottom [expr {$lower_top - $sram_height}]
if {$lower_bottom - $core_bottom < $channel} {
  error "floorplan: the reference block leaves [format %.1f [expr {$lower_bottom - $core_bottom}]] um below it"
}
place_sram $slot(ref,0) $position_left(2) $upper_bottom $reference_orient
place_sram $slot(ref,1) $position_left(3) $upper_bottom $reference_orient
place_sram $slot(ref,2) $position_left(2) $lower_bottom $reference_orient
place_sram $slot(ref,3) $position_left(3) $lower_bottom $reference_orient

# read-side fences
# Each macro's capture register, base select, adder, saturation, write registers and forward
# compare sit in a fence under its read pins, which face south. The fence spans the data-out
# pins with a margin at each end and starts under the macro's halo, so that every capture
# register lands within a few rows of the pin that it samples.
proc row_floor {value} {
  global core_bottom row_height
  return [expr {$core_bottom + floor(($value - $core_bottom) / $row_height + 1e-6) * $row_height}]
}

proc site_floor {value} {
  global core_left site_width
  return [expr {$core_left + floor(($value - $core_left) / $site_width + 1e-6) * $site_width}]
}

set bank_fences {}
foreach inst $srams {
  set pins_left ""
  set pins_right ""
  foreach iterm [$inst getITerms] {
    if {![regexp {^dout1\[} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {$pins_left eq "" || [um [$box xMin]] < $pins_left} { set pins_left [um [$box xMin]] }
    if {$pins_right eq "" || [um [$box xMax]] > $pins_right} { set pins_right [um [$box xMax]] }
  }
  set macro_bottom [um [[$inst getBBox] yMin]]
  set top [row_floor [expr {$macro_bottom - $macro_halo}]]
  set bottom [expr {$top - $bank_fence_rows * $row_height}]
  set left [site_floor [expr {$pins_left - $bank_fence_margin}]]
  set right [site_floor [expr {$pins_right + $bank_fence_margin}]]
  if {$bottom < $core_bottom} {
    error "floorplan: the fence under [$inst getName] leaves the core"
  }
  lappend bank_fences [list $inst $left $bottom $right $top]
}

# soft blockages over the routing channels
# The placer would fill the channels between macros, and the routes into the macro pins then
# overflow at their mouths. Soft blockages keep global placement out while repair buffers can
# still land there.
# The read-side fences are cut out of them, since the placer keeps the fences' own cells out of
# a blockage too.
proc box_minus {box hole} {
  lassign $box left bottom right top
  lassign $hole hole_left hole_bottom hole_right hole_top
  if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
    return [list $box]
  }
  set pieces {}
  set band_bottom [expr {max($bottom, $hole_bottom)}]
  set band_top [expr {min($top, $hole_top)}]
  if {$hole_bottom > $bottom} { lappend pieces [list $left $bottom $right $hole_bottom] }
  if {$hole_top < $top} { lappend pieces [list $left $hole_top $right $top] }
  if {$hole_left > $left} { lappend pieces [list $left $band_bottom $hole_left $band_top] }
  if {$hole_right < $right} { lappend pieces [list $hole_right $band_bottom $right $band_top] }
  return $pieces
}

proc soft_blockage {left bottom right top} {
  global bank_fences
  set pieces [list [list $left $bottom $right $top]]
  foreach fence $bank_fences {
    set cut {}
    foreach piece $pieces {
      lappend cut {*}[box_minus $piece [lrange $fence 1 4]]
    }
    set pieces $cut
  }
  set dbu [[ord::get_db_block] getDefUnits]
  foreach piece $pieces {
    lassign $piece piece_left piece_bottom piece_right piece_top
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
      [expr {round($piece_left * $dbu)}] [expr {round($piece_bottom * $dbu)}] \
      [expr {round($piece_right * $dbu)}] [expr {round($piece_top * $dbu)}]]
    $blockage setSoft
  }
}
soft_blockage $row_left $north_top $core_right $core_top
soft_blockage $row_right $core_bottom $core_right $north_top
for {set position 0} {$position < 3} {incr position} {
  soft_blockage [expr {$position_left($position) + $sram_width}] $north_bottom $position_left([expr {$position + 1}]) $north_top
}
soft_blockage [expr {$position_left(2) + $sram_width}] $core_bottom $position_left(3) $north_bottom
if {$reference_logic_west} {
  soft_blockage $position_left(2) $core_bottom $row_right $lower_bottom
  soft_blockage $position_left(2) $upper_top $row_right $north_bottom
  soft_blockage $position_left(2) $lower_top $row_right $upper_bottom
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Every signal pin keeps its place in the released abstract, so that the block drops into the
# chip top unchanged. The abstract's pins were placed so: the frame clocks, the core reset and the
# test pins at the south-west corner beside the clock mux, the scan chain pins on the south edge
# in chain order, the converters on the west edge's south half and the packet port on the north
# edge above the westmost channel.
proc abstract_pins {path} {
  set pins {}
  set pin ""
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set layer "" }
      USE { if {[lindex $words 1] ne "SIGNAL"} { set pin "" } }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne ""} {
          lappend pins [list $pin $layer {*}[lrange $words 1 4]]
          set pin ""
        }
      }
    }
  }
  close $handle
  return $pins
}

# Each pin is drawn as the abstract's rectangle, to the database unit, since the pin placer
# rounds a pin's length to an even number of units.
set dbu [$block getDefUnits]
set placed 0
foreach pin [abstract_pins $pin_reference] {
  lassign $pin name layer x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set corners [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$corners
  $bpin setPlacementStatus PLACED
  incr placed
}
set signal_ports [llength [lsearch -all -inline -not -regexp [port_names .] {^(VPWR|VGND)$}]]
if {$placed != $signal_ports} {
  error "floorplan: $placed pins in $pin_reference for $signal_ports signal ports"
}

# scan flops
scan_replace

# clock fences
# The core clock mux and the core reset synchronizer stay at the south-west corner beside
# their pins, and the sys clock mux and reset synchronizers under the sys_clk pin, so that
# both trees start at their pins. Fences are set after the scan swap, which makes new flops.
proc fence {name pattern left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cell for the fence $name"
  }
  puts "floorplan: $members cells in the fence $name"
}
fence core_clock {^u_clock_reset\.(u_clock_mux|u_core_reset_sync)\.} \
  $core_left $core_bottom [expr {$core_left + $fence_width}] [expr {$core_bottom + $fence_height}]
fence sys_clock {^u_clock_reset\.(u_sys_clock_mux$|u_sys_reset_sync\.|u_sys_core_reset_sync\.)} \
  $core_left [expr {$core_top - $fence_height}] [expr {$core_left + $fence_width}] $core_top

# read-side members of each bank
# Synthesis keeps the register names, so the registers after the A stage are found by name and
# the gates by walking back from their data pins to the nearest register or macro. Reset, clock
# and scan pins are not followed, since their trees are shared.
proc bank_read_cells {bank} {
  set block [ord::get_db_block]
  set members {}
  set seen [dict create]
  set pending {}
  set prefix_length [string length "$bank."]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$bank." $name] != 0} continue
    if {![[$inst getMaster] isSequential]} continue
    if {![regexp {^(r_|read_data|m_|wr_)} [string range $name $prefix_length end]]} continue
    dict set seen $name 1
    lappend members $inst
    lappend pending [$inst findITerm D]
  }
  while {[llength $pending]} {
    set iterm [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      lappend members $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending $input
        }
      }
    }
  }
  return $members
}

foreach fence $bank_fences {
  lassign $fence inst left bottom right top
  regexp {^(.*)\.memory\.macro$} [$inst getName] -> bank
  set members [bank_read_cells $bank]
  set area 0.0
  foreach member $members {
    set master [$member getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / (($right - $left) * ($top - $bottom))}]
  if {$utilization > $bank_fence_utilization} {
    error [format "floorplan: the fence of %s is %.0f%% full at synthesis" $bank [expr {100 * $utilization}]]
  }
  set region [odb::dbRegion_create $block [read_fence_name $bank]]
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region [$region getName]]
  foreach member $members {
    $group addInst $member
  }
  puts [format "floorplan: fence %s %.2f %.2f %.2f %.2f, %d cells, %.0f%% full" [$region getName] \
    $left $bottom $right $top [llength $members] [expr {100 * $utilization}]]
}

# spare cells, placed and fixed ahead of the function's cells
source flow/spares.tcl

write_db $flow_dir/floorplan/$design.odb
write_def $flow_dir/floorplan/$design.def
