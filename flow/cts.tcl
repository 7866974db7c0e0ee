# Clock trees: the core clock's placed trunk and branches, the stock builder below the taps,
# then timing repair with the clocks propagated

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl

read_db $flow_dir/place/$design.odb
read_sdc $sdc_file
set_max_transition -clock_path $clock_max_slew [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# A tie cell or an and2_0 beside some cells breaks the implant spacing rule (npc.2), so every legalization in
# this stage keeps a free site on each side of it.
set_placement_padding -masters $npc_padded_masters -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# one clock buffer at a place, driven from a net; returns its output net
# The net's name differs from the cell's, because a SPEF node such as clock_trunk_0:12 on a net
# named like a cell is read as that cell's pin, and the net's parasitics are then dropped.
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# a point moved out of any macro and its halo, to the nearest side
proc outside_macros {x y} {
  set keep [expr {$::macro_halo + 6.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($::dbu) - $keep}]
    set bottom [expr {[$box yMin] / double($::dbu) - $keep}]
    set right [expr {[$box xMax] / double($::dbu) + $keep}]
    set top [expr {[$box yMax] / double($::dbu) + $keep}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# centre of items {iterm x y}
proc centre_of {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / max(1, [llength $items])}] [expr {$sum_y / max(1, [llength $items])}]]
}

# core clock root and sinks
set core_mux [find_inst {u_clock_mux\.u_merge$}]
set core_root [[$core_mux findITerm Y] getNet]
set flop_pins {}
set macro_pins {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}

# clock gates
# Gates form branch groups of their own, hang on their branch net with no tap buffer, and drive
# their registers through one level of leaf buffers. A gate among the stock tree's sinks would
# add two levels to its registers.
set clock_gates {}
foreach iterm $flop_pins {
  if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
    lappend clock_gates [$iterm getInst]
  }
}

# The placer puts a gate by its enable as much as by its registers, and one stood 900 um from
# them. Each gate moves to the centre of its registers before the groups are drawn, so that it
# joins their group and its clock wires stay short; its enable is data and is repaired as such.
foreach gate $clock_gates {
  set registers [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_location $iterm]] : [continue]}
  }]
  if {![llength $registers]} {
    error "cts: clock gate [$gate getName] drives no register"
  }
  lassign [outside_macros {*}[centre_of $registers]] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
detailed_placement
puts "cts: core clock [$core_root getName] with [llength $flop_pins] register and [llength $macro_pins] SRAM clock pins, [llength $clock_gates] of them clock gates"

# central tap
# The tap sits at the centre of the registers, in the middle of the box that holds all but the
# outermost 2% of them on each side. The SRAM branches are few and fast, so the registers' trees
# set the latency. Registers in the read-side fences under the macros are left out, like the
# macros' own clock pins: their branches get repeaters, where a tap pulled east would put the
# whole west logic on long branches.
set xs {}
set ys {}
foreach iterm $flop_pins {
  set group [[$iterm getInst] getGroup]
  if {$group ne "NULL" && [string match read_* [$group getName]]} continue
  lassign [pin_location $iterm] x y
  lappend xs $x
  lappend ys $y
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set low [expr {int(0.02 * [llength $xs])}]
set high [expr {int(0.98 * [llength $xs])}]
set tap_x [expr {([lindex $xs $low] + [lindex $xs $high]) / 2.0}]
set tap_y [expr {([lindex $ys $low] + [lindex $ys $high]) / 2.0}]
lassign [pin_location [$core_mux findITerm Y]] root_x root_y

# trunk
# Strong inverters at equal steps along the path east along the south edge, then north to the
# tap. The first stands beside the mux, and a bank of inverters at the tap ends the trunk, in an
# even number of stages. Each inverter of the bank drives a share of the branch drivers, so that
# no net at the tap carries them all. An inverter of the same drive has half the delay of a
# buffer on these loads.
set trunk_length [expr {abs($tap_x - $root_x) + abs($tap_y - $root_y)}]
set stages [expr {2 * max(1, round($trunk_length / $clock_trunk_spacing / 2))}]
set trunk_nets {}
set net $core_root
for {set stage 0} {$stage < $stages - 1} {incr stage} {
  set along [expr {$stage * $trunk_length / ($stages - 1)}]
  set east [expr {abs($tap_x - $root_x)}]
  if {$along <= $east} {
    set x [expr {$root_x + ($tap_x > $root_x ? $along : -$along)}]
    set y $root_y
  } else {
    set x $tap_x
    set y [expr {$root_y + ($tap_y > $root_y ? 1 : -1) * ($along - $east)}]
  }
  set net [clock_buffer clock_trunk_$stage $clock_trunk_cell $net $x $y]
  lappend trunk_nets $net
}
set trunk_end $net
puts [format "cts: trunk of %d stages over %.0f um to the tap at (%.0f, %.0f)" $stages $trunk_length $tap_x $tap_y]

# branch groups
# Each SRAM clock pin is a group of its own, named by its macro's lower left corner and the pin,
# with the pin as a fixed group centre. A macro's two clock pins lie on opposite sides of it,
# about a millimetre apart, too far for one buffer. Registers are gathered into compact groups by
# position: an equal-count grid of columns and rows gives the first centres, and a few rounds
# of nearest-centre assignment tighten them. The macros' centres stay among the centres, so that
# the few registers beside a macro form a small group of their own and stretch no other.
set groups [dict create]
foreach iterm $macro_pins {
  set box [[$iterm getInst] getBBox]
  dict lappend groups sram_[expr {round([$box xMin] / $dbu)}]_[expr {round([$box yMin] / $dbu)}]_[[$iterm getMTerm] getName] $iterm
}
set fixed_centres [dict create]
dict for {group iterms} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set fixed_centres $group [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}


# Items {iterm x y} are halved at the median of their longer side until every part fits; fits is
# a command that takes a part, its width and its height.
proc halved_until {items fits} {
  set parts {}
  set waiting $items
  while {[llength $waiting]} {
    set waiting [lassign $waiting part]
    set xs [lsort -real [lmap item $part { lindex $item 1 }]]
    set ys [lsort -real [lmap item $part { lindex $item 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[{*}$fits $part $width $height]} {
      lappend parts $part
      continue
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $part]
    set half [expr {[llength $sorted] / 2}]
    lappend waiting [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $parts
}

# Registers of a read-side fence form one group of their own, so that the whole fence can be
# clocked after its macro's read clock (clk1) and the read-modify-write paths inside the fence
# start and end on one tap.
set points {}
set gate_points {}
set fence_points [dict create]
foreach iterm $flop_pins {
  set group [[$iterm getInst] getGroup]
  if {[$iterm getInst] in $clock_gates} {
    lappend gate_points [list $iterm {*}[pin_location $iterm]]
  } elseif {$group ne "NULL" && [string match read_* [$group getName]]} {
    dict lappend fence_points [$group getName] [list $iterm {*}[pin_location $iterm]]
  } else {
    lappend points [list $iterm {*}[pin_location $iterm]]
  }
}
set by_x [lsort -real -index 1 $points]
set per_column [expr {int(ceil(double([llength $by_x]) / $clock_logic_columns))}]
set centres {}
for {set column 0} {$column < $clock_logic_columns} {incr column} {
  set by_y [lsort -real -index 2 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
  set per_row [expr {int(ceil(double([llength $by_y]) / $clock_logic_rows))}]
  for {set row 0} {$row < $clock_logic_rows} {incr row} {
    lappend centres [centre_of [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
  }
}
set logic_count [llength $centres]
set centres [concat $centres [dict values $fixed_centres]]
for {set round 0} {$round < 10} {incr round} {
  set members [lrepeat [llength $centres] {}]
  foreach item $points {
    lassign $item iterm x y
    set best 0
    set best_distance Inf
    set index 0
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [concat [lindex $members $best] [list $item]]
  }
  for {set index 0} {$index < $logic_count} {incr index} {
    lset centres $index [centre_of [lindex $members $index]]
  }
}

# A group wider or taller than the limit, such as registers strung along an edge or scattered
# among the macros, gets a two-level stock tree and the latest sinks. It is halved at the median
# of its longer side until every part fits.
set parts [halved_until [lsearch -all -inline -not -exact $members {}] \
  {apply {{part width height} {expr {max($width, $height) <= $::clock_group_extent || [llength $part] < 2}}}}]
set index 0
foreach part $parts {
  dict set groups logic_$index [lmap item $part { lindex $item 0 }]
  incr index
}

dict for {fence items} $fence_points {
  dict set groups fence_[string range $fence 5 end] [lmap item $items { lindex $item 0 }]
}

# Clock gates are gathered by place into small groups with branches of their own, so that no
# long branch wire carries many gates and each gate sees a sharp edge.
set parts [halved_until [list $gate_points] {apply {{part width height} {
  expr {([llength $part] <= $::clock_gate_group_size && max($width, $height) <= $::clock_gate_group_extent) || [llength $part] < 2}
}}}]
set index 0
foreach part $parts {
  dict set groups gates_$index [lmap item $part { lindex $item 0 }]
  incr index
}

# branches
# Each group gets a driver at the central tap and a buffer at its own centre, and its sinks
# move onto that buffer's net, so that the stock builder covers only the group's own area.
# Groups are dealt to the bank's inverters in order of their direction from the tap.
# A long branch on one driver gave the far SRAMs 1.1 ns of slew and 0.44 ns of wire delay,
# and set the insertion delay. So a branch of the repeat distance or more skips the bank, and
# takes the trunk's end through an odd number of strong inverters at equal steps, which
# restores the clock's sense.
set order {}
set banked 0
foreach group [dict keys $groups] {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [dict get $groups $group] {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength [dict get $groups $group]]
  set centre_x [expr {$sum_x / $count}]
  set centre_y [expr {$sum_y / $count}]
  set length [expr {abs($centre_x - $tap_x) + abs($centre_y - $tap_y)}]
  set repeaters [expr {max(0, 2 * int($length / $clock_branch_repeat_distance) - 1)}]
  if {$repeaters == 0} {
    incr banked
  }
  lappend order [list $group $centre_x $centre_y [expr {atan2($centre_y - $tap_y, $centre_x - $tap_x)}] \
    $length $repeaters]
}
set order [lsort -real -index 3 $order]
set bank_size [expr {int(ceil(double($banked) / $clock_hub_fanout))}]
set per_inverter [expr {int(ceil(double($banked) / $bank_size))}]
set taps [dict create]
set gate_taps [dict create]
set hub {}
set hub_loads 0
foreach item $order {
  lassign $item group centre_x centre_y direction length repeaters
  if {$repeaters > 0} {
    set source $trunk_end
  } else {
    if {$hub_loads % $per_inverter == 0} {
      set hub [clock_buffer clock_trunk_hub_[expr {$hub_loads / $per_inverter}] $clock_hub_cell $trunk_end $tap_x $tap_y]
      lappend trunk_nets $hub
    }
    incr hub_loads
    set source $hub
  }
  set branch_net [clock_buffer clock_branch_$group $clock_branch_cell $source $tap_x $tap_y]
  lappend trunk_nets $branch_net

  for {set repeater 1} {$repeater <= $repeaters} {incr repeater} {
    set share [expr {double($repeater) / ($repeaters + 1)}]
    lassign [outside_macros [expr {$tap_x + $share * ($centre_x - $tap_x)}] \
      [expr {$tap_y + $share * ($centre_y - $tap_y)}]] x y
    set branch_net [clock_buffer clock_branch_${group}_repeater_$repeater $clock_trunk_cell $branch_net $x $y]
    lappend trunk_nets $branch_net
  }

  # A gate group's gates hang on the branch net itself, since a tap buffer ahead of a gate
  # made its registers the latest sinks.
  if {[string match gates_* $group]} {
    set tap_net $branch_net
  } else {
    set tap_net [clock_buffer clock_tap_$group $clock_branch_cell $branch_net {*}[outside_macros $centre_x $centre_y]]
  }
  # a fence's tap joins the fence, or legalization would push it out of the exclusive region
  if {[string match fence_* $group]} {
    [$block findGroup read_[string range $group 6 end]] addInst [$block findInst clock_tap_$group]
  }
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    if {[$iterm getInst] in $clock_gates} {
      dict set gate_taps [$iterm getInst] $tap_net
    } else {
      $iterm connect $tap_net
    }
  }
  dict set taps $group $tap_net
  puts [format "cts: branch %s with %d sinks around (%.0f, %.0f) from %s, %.0f um with %d repeaters" \
    $group [llength [dict get $groups $group]] $centre_x $centre_y [$source getName] $length $repeaters]
}
puts "cts: $bank_size inverters at the tap"

# registers on the clock pins
# The core clock mux's leg synchronizers sit on the frame clock pins. Each pin's registers get a
# buffer of their own beside the pin, so that the pin drives only the leg gate and that buffer.
# A leg enable then changes one buffer delay later after the falling edge at its gate, still
# early in the low phase, so the switch stays free of glitches.
set register_clock_pins [lmap pin [all_registers -clock_pins] { get_full_name $pin }]
set core_box [$block getCoreArea]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set port_name [get_full_name $port]
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
      if {[get_full_name $pin] in $register_clock_pins} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} continue
    set box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $clock_port_register_cell -load_pins $loads \
      -location [list $x $y] -buffer_name ${port_name}_registers_ -net_name ${port_name}_registers_net_]
    set_dont_touch $buffer
    puts "cts: [llength $loads] registers on $port_name behind a buffer"
  }
}

# leaf buffers behind each clock gate
# The gate's registers are halved at the median of their longer side until each part fits one
# leaf buffer, which stands at the part's centre.
set gate_leaves 0
foreach gate $clock_gates {
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? [list $iterm {*}[pin_location $iterm]] : [continue]} }]
  set parts [halved_until [list $sinks] {apply {{part width height} {expr {[llength $part] <= $::clock_gate_leaf_size}}}}]
  set index 0
  set gate_name [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  foreach part $parts {
    lassign [centre_of $part] x y
    set leaf_net [clock_buffer clock_gate_leaf_${gate_name}_$index $clock_gate_leaf_cell $gated {*}[outside_macros $x $y]]
    foreach item $part {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $leaf_net
    }
    incr index
    incr gate_leaves
  }
}
puts "cts: [llength $clock_gates] clock gates with $gate_leaves leaf buffers"

# The trunk and branches are wired at double spacing and the hand-placed cells stay where they
# are put. Triple width slowed them, since its capacitance outweighs its lower resistance here.
create_ndr -name clock_trunk -width [list met3:met4 *$clock_trunk_width] -spacing [list met3:met4 *2]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
detailed_placement

# stock trees below the taps, and the sys clock's from its mux at the north pins
set sys_mux [find_inst {u_sys_clock_mux$}]
set sys_root [[$sys_mux findITerm X] getNet]
# An SRAM's tap buffer drives its clock pin alone, with no stock buffer between.
set tap_names {}
dict for {group tap_net} $taps {
  if {![string match sram_* $group] && ![string match gates_* $group]} {
    lappend tap_names [$tap_net getName]
  }
}
clock_tree_synthesis -clk_nets [concat $tap_names [list [$sys_root getName]]] -buf_list $clock_tree_cells \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_sink_slew $clock_max_slew

# each clock gate on its branch net, beside the tap buffer
dict for {gate tap_net} $gate_taps {
  [$gate findITerm CLK] connect $tap_net
}

# scan clock to the sys clock mux at the north edge
# The mux is about 2 mm from the scan_clk pin, so the wire gets buffers at a third and at two
# thirds of the way.
set scan_load [$sys_mux findITerm A1]
lassign [pin_location $scan_load] load_x load_y
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2.0 / $dbu}]
set pin_y [expr {([$scan_box yMin] + [$scan_box yMax]) / 2.0 / $dbu}]
foreach share {0.667 0.333} {
  insert_buffer -buffer_cell $clock_repeater_cell \
    -load_pins [get_pins "[[$scan_load getInst] getName]/[[$scan_load getMTerm] getName]"] \
    -location [list [expr {$pin_x + $share * ($load_x - $pin_x)}] [expr {$pin_y + $share * ($load_y - $pin_y)}]] \
    -buffer_name scan_clock_ -net_name scan_clock_net_
  set scan_load [[[[$scan_load getNet] getFirstOutput] getInst] findITerm A]
}

# balance
# A branch whose latest sink comes more than the aim and the reserve before the latest branch's
# gets a small buffer ahead of its driver at the central tap, one a round, until all are within
# them. The placement estimate misjudges single branches by up to the reserve, so the ECO
# balances the rest on extracted wires, where no branch can overtake the latest.
# There each buffer sees the sharp slew of the bank and a single driver's load, so that it
# adds the same delay on every branch.
# Behind a clock gate the latest register counts, not the gate's own clock pin.
# The macros' read clocks (clk1) are left early here, and the routed balance brings them just
# inside the skew limit: their data is captured half a cycle later by the fence registers, whose
# margin the early clock widens, and only the address setup, with more than 4 ns to spare, pays.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output NULL
    if {[regexp {dlclkp|clkbuf|clkinv|__buf_|__inv_} [[$inst getMaster] getName]] && [$inst getFirstOutput] ne "NULL"} {
      set output [[$inst getFirstOutput] getNet]
    }
    if {$output ne "NULL"} {
      lappend sinks {*}[clock_sinks $output]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc latest_arrival {iterms} {
  set latest 0.0
  set sinks {}
  foreach iterm $iterms {
    if {[regexp {dlclkp} [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  foreach iterm $sinks {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
estimate_parasitics -placement
for {set round 0} {$round < 12} {incr round} {
  set latest [dict create]
  dict for {group iterms} $groups {
    dict set latest $group [latest_arrival $iterms]
  }
  set target [tcl::mathfunc::max {*}[dict values $latest]]
  set padded 0
  dict for {group arrival} $latest {
    if {[string match sram_*_clk1 $group]} continue
    if {$arrival < $target - $clock_skew_aim - $clock_balance_reserve} {
      set driver [$block findInst clock_branch_$group]
      set location [$driver getLocation]
      insert_buffer -buffer_cell $clock_balance_cell -load_pins [get_pins clock_branch_$group/A] \
        -location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]] \
        -buffer_name clock_balance_${group}_ -net_name clock_balance_net_${group}_
      incr padded
    }
  }
  puts [format "cts: balance round %d, latest %.3f ns, earliest branch %.3f ns, %d branches padded" \
    $round $target [tcl::mathfunc::min {*}[dict values $latest]] $padded]
  if {$padded == 0} break
  detailed_placement
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch|tap|balance|gate_leaf)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|branch|balance|gate_leaf)_} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# timing with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement
report_clock_latency
# Setup is repaired only where it misses, because a repair run on a design that meets it still
# resizes and buffers thousands of cells. It takes out no buffers: the scan enable is constant in
# the fast mode, and a repair that could remove buffers left 96 scan enable pins on one buffer,
# with 1.59 ns of slew at sign-off.
if {[sta::worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage cts

write_db $flow_dir/cts/$design.odb
write_def $flow_dir/cts/$design.def
