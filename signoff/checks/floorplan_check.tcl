# Placed or routed los_engine against its floorplan and scan targets

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir targets.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0
proc report {name ok value limit} {
  if {$ok} {
    puts [format "PASS %s %s %s" $name $value $limit]
  } else {
    puts [format "FAIL %s %s %s" $name $value $limit]
    incr ::failures
  }
}

proc detail {text} {
  puts "  $text"
}

proc finish {} {
  if {$::failures > 0} {
    puts "floorplan check: $::failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

# flow settings: plain Tcl assignments, read without running them
proc read_settings {path} {
  set settings {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s+(.+?)\s*$} $line -> key value]} {
      dict set settings $key [string trim $value "{}\""]
    }
  }
  close $file
  return $settings
}

# inputs
set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms sky130hd]]
set tech_lef [env_or TECH_LEF [file join $platform_dir lef sky130_fd_sc_hd.tlef]]
set cell_lef [env_or SC_LEF [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]]
set macro_lef [env_or MACRO_LEF [file join [env_or PDK_ROOT /opt/pdk] sky130A libs.ref sky130_sram_macros lef $macro_master.lef]]
set def_file [env_or CHECK_DEF build/flow/place/los_engine.def]
set settings_file [env_or FLOW_SETTINGS flow/settings.tcl]
set chains_file [env_or SCAN_CHAINS [file join [file dirname $def_file] scan_chains.txt]]
set require_chains [env_or REQUIRE_CHAINS 0]

foreach path [list $tech_lef $cell_lef $macro_lef $def_file $settings_file] {
  if {![file readable $path]} {
    puts "FAIL input $path missing"
    exit 1
  }
}
set settings [read_settings $settings_file]
foreach key {die_width die_height macro_halo channel signal_layers scan_chains} {
  if {![dict exists $settings $key]} {
    puts "FAIL settings $key not_set_in_$settings_file"
    exit 1
  }
}
set halo_um [dict get $settings macro_halo]
set channel_um [dict get $settings channel]

# settings against the targets
set value "[dict get $settings die_width] x [dict get $settings die_height]"
report settings_die [expr {abs([dict get $settings die_width] - $fixed_die_width) < 0.005 \
  && abs([dict get $settings die_height] - $fixed_die_height) < 0.005}] [string map {" " ""} $value] ${fixed_die_width}x$fixed_die_height
set value [lindex [split [dict get $settings signal_layers] -] end]
report settings_top_layer [expr {$value eq $top_signal_layer}] $value $top_signal_layer
set value [dict get $settings scan_chains]
report settings_scan_chains [expr {$value == $chain_count}] $value $chain_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

# fill, decap and taps
proc physical_only {master} {
  set type [$master getType]
  if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match *decap* $name] || [string match *__fill_* $name] || [string match *__tap* $name]}]
}

# Spare cells take area but are counted apart from the function's cells.
set macros {}
set cells {}
set spares {}
set all_std {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical_only $master]} {
    lappend all_std $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend all_std $inst
    if {[string match $spare_pattern [$inst getName]]} {
      lappend spares $inst
    } else {
      lappend cells $inst
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# utilization
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
report utilization_pct [expr {abs($utilization - $target_utilization_pct) <= $utilization_tolerance_pct}] \
  [format %.1f $utilization] "${target_utilization_pct}+-${utilization_tolerance_pct}"

# outline
set value "[um [$die dx]]x[um [$die dy]]"
report die_um [expr {abs([$die dx] / double($dbu) - $fixed_die_width) < 0.005 \
  && abs([$die dy] / double($dbu) - $fixed_die_height) < 0.005 && [$die xMin] == 0 && [$die yMin] == 0}] \
  $value ${fixed_die_width}x$fixed_die_height
set aspect [expr {double([$die dx]) / [$die dy]}]
report die_aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
  [format %.4f $aspect] "${target_aspect}+-[expr {$aspect_tolerance * 100}]%"

# placed cells
set cell_count [llength $cells]
set low [expr {int(ceil($target_cells * (1.0 - $cells_tolerance)))}]
set high [expr {int(floor($target_cells * (1.0 + $cells_tolerance)))}]
detail "[llength $spares] spare cells, not counted"
report placed_cells [expr {$cell_count >= $low && $cell_count <= $high}] $cell_count "${low}..${high}"

# macro count and master
set bad_master 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $macro_master} {
    detail "[$inst getName] is a [[$inst getMaster] getName]"
    incr bad_master
  }
}
report macro_count [expr {[llength $macros] == $macro_count && $bad_master == 0}] [llength $macros] $macro_count

# macros inside the core
set outside 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    detail "[$inst getName] outside the core or not placed"
    incr outside
  }
}
report macros_in_core [expr {$outside == 0}] $outside 0

# overlap and channels between macros, each at least the setting's full width
set channel [expr {round($channel_um * $dbu)}]
set overlaps 0
set min_gap {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      detail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr overlaps
    }
    set gap [expr {max($gap_x, $gap_y)}]
    if {$min_gap eq "" || $gap < $min_gap} {
      set min_gap $gap
    }
    if {$gap < $channel && $gap >= 0} {
      detail "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] [um $gap] um apart"
    }
  }
}
report macro_overlap [expr {$overlaps == 0}] $overlaps 0
report macro_channel_um [expr {$min_gap ne "" && $min_gap >= $channel}] [um $min_gap] ">=$channel_um"
set edge_gap ""
foreach inst $macros {
  set box [$inst getBBox]
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] side {west east south north} {
    if {$gap < $channel} {
      detail "[$inst getName] [um $gap] um from the $side core edge"
    }
    if {$edge_gap eq "" || $gap < $edge_gap} {
      set edge_gap $gap
    }
  }
}
report macro_edge_channel_um [expr {$edge_gap ne "" && $edge_gap >= $channel}] [um $edge_gap] ">=$channel_um"

# keep-out: no standard cell of any kind inside a macro's halo
set halo [expr {round($halo_um * $dbu)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell $all_std {
    set c [$cell getBBox]
    if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
      if {$intruders < 10} {
        detail "[$cell getName] inside the halo of [$inst getName]"
      }
      incr intruders
    }
  }
}
report macro_halo_cells [expr {$intruders == 0}] $intruders 0

# target channel, one north row
set target {}
set reference {}
foreach inst $macros {
  if {[regexp $target_macro_pattern [$inst getName]]} {
    lappend target $inst
  } elseif {[regexp $reference_macro_pattern [$inst getName]]} {
    lappend reference $inst
  }
}
set tolerance [expr {$dbu}]
set row_ok [expr {[llength $target] == 4}]
set row_y ""
foreach inst $target {
  set box [$inst getBBox]
  if {$row_y eq ""} {
    set row_y [$box yMin]
  } elseif {abs([$box yMin] - $row_y) > $tolerance} {
    detail "[$inst getName] not in line with the north row"
    set row_ok 0
  }
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    detail "[$inst getName] in the south half"
    set row_ok 0
  }
  foreach other $macros {
    if {[[$other getBBox] yMax] > [$box yMax] + $tolerance} {
      detail "[$other getName] lies north of [$inst getName]"
      set row_ok 0
    }
  }
}
report target_north_row $row_ok "[llength $target]_at_y=[expr {$row_y eq {} ? {none} : [um $row_y]}]" 4_in_one_row

# reference channel, a 2x2 block east of centre and below the row
proc clusters {values tolerance} {
  set groups {}
  foreach value [lsort -integer $values] {
    if {[llength $groups] == 0 || $value - [lindex $groups end] > $tolerance} {
      lappend groups $value
    }
  }
  return $groups
}
set block_ok [expr {[llength $reference] == 4}]
set xs {}
set ys {}
foreach inst $reference {
  lappend xs [[$inst getBBox] xMin]
  lappend ys [[$inst getBBox] yMin]
}
set x_groups [clusters $xs $tolerance]
set y_groups [clusters $ys $tolerance]
set places {}
foreach inst $reference {
  set box [$inst getBBox]
  set column [lsearch [lmap x $x_groups {expr {abs($x - [$box xMin]) <= $tolerance}}] 1]
  set row [lsearch [lmap y $y_groups {expr {abs($y - [$box yMin]) <= $tolerance}}] 1]
  lappend places "$column,$row"
  if {([$box xMin] + [$box xMax]) / 2 <= ([$core xMin] + [$core xMax]) / 2} {
    detail "[$inst getName] west of the core centre"
    set block_ok 0
  }
  foreach row_inst $target {
    if {[$box yMax] > [[$row_inst getBBox] yMin]} {
      detail "[$inst getName] not below the north row"
      set block_ok 0
      break
    }
  }
}
if {[llength $x_groups] != 2 || [llength $y_groups] != 2 || [llength [lsort -unique $places]] != 4} {
  set block_ok 0
}
report reference_east_block $block_ok "[llength $reference]_in_[llength $x_groups]x[llength $y_groups]" 4_in_2x2

# orientation, by channel and lane
set wrong 0
foreach inst $macros {
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  set key "[expr {[regexp $target_macro_pattern $name] ? {tgt} : {ref}}],[lindex $numbers end]"
  if {![dict exists $macro_orientations $key]} {
    detail "$name has no expected orientation"
    incr wrong
  } elseif {[$inst getOrient] ne [dict get $macro_orientations $key]} {
    detail "$name is [$inst getOrient], expected [dict get $macro_orientations $key]"
    incr wrong
  }
}
report macro_orientation [expr {$wrong == 0}] $wrong 0

# capture registers beside the read pins
# Each bit of a bank's read_data register is measured from its D pin to the data-out pin that it
# samples, along x and y, since the half-cycle read leaves little room for wire.
set capture_worst 0.0
set capture_worst_name none
set capture_count 0
set capture_far 0
foreach inst $macros {
  if {![regexp {^(.*)\.memory\.macro$} [$inst getName] -> bank]} {
    detail "[$inst getName] is not a bank's memory"
    incr capture_far
    continue
  }
  set captures [dict create]
  foreach cell $cells {
    set name [$cell getName]
    if {[string first "$bank.read_data" $name] != 0} continue
    if {[regexp {^read_data\\?\[([0-9]+)\\?\]} [string range $name [string length "$bank."] end] -> bit]} {
      dict set captures $bit $cell
    }
  }
  for {set bit 0} {$bit < $read_capture_bits} {incr bit} {
    set pin [$inst findITerm "dout1\[$bit\]"]
    if {![dict exists $captures $bit] || $pin eq "NULL"} {
      detail "$bank read_data bit $bit or its data-out pin not found"
      incr capture_far
      continue
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set d_pin [[dict get $captures $bit] findITerm D]
    set d_box [$d_pin getBBox]
    set d_x [expr {([$d_box xMin] + [$d_box xMax]) / 2.0}]
    set d_y [expr {([$d_box yMin] + [$d_box yMax]) / 2.0}]
    set distance [expr {(abs($pin_x - $d_x) + abs($pin_y - $d_y)) / $dbu}]
    incr capture_count
    if {$distance > $read_capture_limit_um} {
      if {$capture_far < 10} {
        detail [format "%s read_data bit %d %.1f um from its pin" $bank $bit $distance]
      }
      incr capture_far
    }
    if {$distance > $capture_worst} {
      set capture_worst $distance
      set capture_worst_name "$bank bit $bit"
    }
  }
}
detail [format "worst capture register %s, %.1f um, %d registers measured" $capture_worst_name $capture_worst $capture_count]
report read_capture_um [expr {$capture_far == 0 && $capture_count == $macro_count * $read_capture_bits}] \
  [format %.1f $capture_worst] "<=$read_capture_limit_um"

# pin sides
proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
proc pin_edge {box} {
  lassign $box x0 y0 x1 y1
  set die $::die
  if {$x0 <= [$die xMin]} { return west }
  if {$x1 >= [$die xMax]} { return east }
  if {$y0 <= [$die yMin]} { return south }
  if {$y1 >= [$die yMax]} { return north }
  return inside
}
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set side_fail [dict create west 0 north 0 south 0 corner 0 other 0]
set side_count [dict create west 0 north 0 south 0 corner 0 other 0]
set corner_worst 0.0
set south_mid [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {[matches $name $pins_sw_corner]} {
    set rule corner
  } elseif {[matches $name $pins_west_south_half]} {
    set rule west
  } elseif {[matches $name $pins_north]} {
    set rule north
  } elseif {[matches $name $pins_south]} {
    set rule south
  } else {
    set rule other
  }
  dict incr side_count $rule
  if {$box eq ""} {
    detail "$name has no placed pin"
    dict incr side_fail $rule
    continue
  }
  lassign $box x0 y0 x1 y1
  set edge [pin_edge $box]
  switch $rule {
    corner {
      set dx [expr {($x0 + $x1) / 2.0 - [$die xMin]}]
      set dy [expr {($y0 + $y1) / 2.0 - [$die yMin]}]
      set distance [expr {hypot($dx, $dy) / $dbu}]
      set corner_worst [expr {max($corner_worst, $distance)}]
      set ok [expr {$edge in {west south} && $distance <= $corner_distance_um}]
    }
    west {
      set ok [expr {$edge eq "west" && $y1 <= $south_mid}]
    }
    north -
    south {
      set ok [expr {$edge eq $rule}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    detail "$name on the $edge edge at ([um $x0], [um $y0])"
    dict incr side_fail $rule
  }
}
report pins_west_south_half [expr {[dict get $side_fail west] == 0 && [dict get $side_count west] > 0}] \
  "[dict get $side_fail west]_of_[dict get $side_count west]" 0_off_side
report pins_north [expr {[dict get $side_fail north] == 0 && [dict get $side_count north] > 0}] \
  "[dict get $side_fail north]_of_[dict get $side_count north]" 0_off_side
report pins_south [expr {[dict get $side_fail south] == 0 && [dict get $side_count south] > 0}] \
  "[dict get $side_fail south]_of_[dict get $side_count south]" 0_off_side
report pins_sw_corner_um [expr {[dict get $side_fail corner] == 0 && [dict get $side_count corner] == [llength $pins_sw_corner]}] \
  [format %.1f $corner_worst] "<=$corner_distance_um"
report pins_unassigned [expr {[dict get $side_count other] == 0}] [dict get $side_count other] 0

# signal wires and pins above the top layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set highest ""
set highest_level 0
set above 0
set last_above ""
proc note_layer {layer what} {
  if {$layer eq "NULL" || $layer eq ""} {
    return
  }
  set level [$layer getRoutingLevel]
  if {$level > $::highest_level} {
    set ::highest_level $level
    set ::highest [$layer getName]
  }
  if {$level > $::top_level} {
    if {$::above < 10 && $what ne $::last_above} {
      detail "$what on [$layer getName]"
      set ::last_above $what
    }
    incr ::above
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_layer [$box getTechLayer] "pin [$bterm getName]"
    }
  }
}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_VIA} {
        note_layer [[$decoder getVia] getTopLayer] "net [$net getName]"
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        note_layer [[$decoder getTechVia] getTopLayer] "net [$net getName]"
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                              $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]} {
        note_layer [$decoder getLayer] "net [$net getName]"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        note_layer [$via getTopLayer] "net [$net getName]"
      } else {
        note_layer [$sbox getTechLayer] "net [$net getName]"
      }
    }
  }
}
report top_signal_layer [expr {$above == 0}] "${highest}_($routed\_routed_nets)" "<=$top_signal_layer"

# scan chains, traced from each scan_in bit through scan data pins
proc is_flop {master} {
  return [string match *__*df* [$master getName]]
}
proc pass_through {master} {
  set name [$master getName]
  foreach pattern {*__buf_* *__bufbuf_* *__clkbuf_* *__inv_* *__bufinv_* *__clkinv_* *__clkinvlp_* *__dlygate* *__dlymetal*
                   *__clkdlybuf* *__dlx*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc output_net {inst} {
  foreach pin {Q X Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A net held by scan_mode: the scan_mode port, through buffers, inverters and spare gates whose
# other inputs are their cluster's ties.
proc from_scan_mode {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_mode"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![pass_through [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
      return 0
    }
    set inputs [lmap input [$inst getITerms] {
      expr {[$input isInputSignal] && [$input getNet] ne "NULL" && ![regexp {^spare_\d+_(hi|lo)$} [[$input getNet] getName]] ? [$input getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return 0
    }
    return [from_scan_mode [lindex $inputs 0] [expr {$depth - 1}]]
  }
  return 0
}

# A gate on the way to scan_out passes the chain on when every other input comes from scan_mode
# or a spare cluster's tie (the gate that holds scan_out low outside scan mode).
proc scan_gate {inst iterm} {
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || $input eq $iterm || [$input getNet] eq "NULL"} continue
    set net [$input getNet]
    if {![regexp {^spare_\d+_(hi|lo)$} [$net getName]] && ![from_scan_mode $net 40]} {
      return 0
    }
  }
  return 1
}

# successors of a net: scan data pins and scan_out ports, through buffers, lockup latches and
# scan_out gates
proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_flop $master]} {
      lappend found [list flop $inst]
    } elseif {$depth > 0 && [pass_through $master] && $pin in {A D}} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_successors $next [expr {$depth - 1}]]
      }
    } elseif {$depth > 0 && [scan_gate $inst $iterm]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_successors $next [expr {$depth - 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

set scan_flops 0
set flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[is_flop $master]} {
    lappend flops $inst
    if {[$master findMTerm SCD] ne "NULL"} {
      incr scan_flops
    }
  }
}

if {$scan_flops == 0 && !$require_chains} {
  puts "SKIP scan_chains no_scan_flops not_stitched"
  finish
}

set lengths {}
set chain_ends {}
set on_chain [dict create]
set chain_errors 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set length 0
  set first ""
  set last ""
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    detail "scan_in\[$index\] not connected"
    incr chain_errors
    lappend lengths 0
    lappend chain_ends [list "" ""]
    continue
  }
  set net [$bterm getNet]
  while {1} {
    # Repair can put several buffers or inverter pairs between two flops of a chain.
    set next [scan_successors $net 16]
    if {[llength $next] != 1} {
      detail "chain $index breaks after [expr {$last eq {} ? "scan_in\[$index\]" : $last}] with [llength $next] successors"
      incr chain_errors
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        detail "chain $index ends at $object"
        incr chain_errors
      }
      break
    }
    set name [$object getName]
    if {[dict exists $on_chain $name]} {
      detail "chain $index meets $name a second time"
      incr chain_errors
      break
    }
    dict set on_chain $name $index
    incr length
    if {$first eq ""} {
      set first $name
    }
    set last $name
    set net [output_net $object]
    if {$net eq "NULL"} {
      detail "chain $index stops at $name with no output net"
      incr chain_errors
      break
    }
  }
  lappend lengths $length
  lappend chain_ends [list $first $last]
}
report scan_chains [expr {$chain_errors == 0}] "[llength [lsearch -all -not $lengths 0]]_traced_[join $lengths ,]" "${chain_count}_complete"

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
report scan_chain_balance [expr {$shortest > 0 && $spread <= $chain_balance}] \
  [format %.3f $spread] "<=$chain_balance"

# every flop on a chain but the clock mux legs
set missing 0
set excluded 0
set excluded_on_chain 0
foreach inst $flops {
  set name [$inst getName]
  if {[matches $name $unscanned_flop_patterns]} {
    incr excluded
    if {[dict exists $on_chain $name]} {
      detail "$name is on chain [dict get $on_chain $name]"
      incr excluded_on_chain
    }
  } elseif {![dict exists $on_chain $name]} {
    if {$missing < 10} {
      detail "$name is on no chain"
    }
    incr missing
  }
}
report scan_coverage [expr {$missing == 0 && $excluded_on_chain == 0}] \
  "${missing}_off_chain_${excluded_on_chain}_synchronizers_on" "0_of_[expr {[llength $flops] - $excluded}]"

# the flow's chain list, which the scan simulation reads
if {[file readable $chains_file]} {
  set listed [dict create]
  set file [open $chains_file r]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s+(\S+)\s+(\S+)} $line -> index length first last]} {
      dict set listed $index [list $length [string map {\\ {}} $first] [string map {\\ {}} $last]]
    }
  }
  close $file
  set differ 0
  for {set index 0} {$index < $chain_count} {incr index} {
    set traced [lmap item [list [lindex $lengths $index] {*}[lindex $chain_ends $index]] {string map {\\ {}} $item}]
    if {![dict exists $listed $index]} {
      detail "chain $index missing from $chains_file"
      incr differ
    } elseif {[dict get $listed $index] ne $traced} {
      detail "chain $index listed as [dict get $listed $index], traced as $traced"
      incr differ
    }
  }
  report scan_chain_file [expr {$differ == 0}] $differ 0
} else {
  report scan_chain_file 0 missing $chains_file
}

finish
