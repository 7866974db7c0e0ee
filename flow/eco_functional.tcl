# Functional ECO on the routed release database: new and changed registers with their fan-in
# cones from the patched netlist, every earlier cell held in place

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source flow/eco_route.tcl
source flow/scan.tcl

set base_dir $::env(ECO_BASE)
set stage_dir $flow_dir/final
source $::env(ECO_EDITS)

read_db $base_dir/final/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
routed_session_settings $stage_dir

set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no cell $name"
  }
  return $master
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Fill goes while the new cells find their places. Each fill cell that no new cell covers comes
# back afterwards under its own name, and new fill closes the rest.
set fills {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} {
    lappend fills [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set routed [placed_cells]
global_route -start_incremental

# nets and cells of the cones
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
}

# new registers, as scan flops like every other
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master pins clock
  if {![regexp "^${scan_library}(df\[a-z\]+_\[0-9\]+)\$" $master -> kind]} {
    error "eco: $name is a $master, not a plain flop"
  }
  set inst [odb::dbInst_create $block [find_master "${scan_library}s$kind"] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
  }
  lappend added $inst
  lappend new_flops $inst
}

# changed registers take their new cones
set released {}
foreach change $eco_reconnect {
  lassign $change name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  set iterm [$inst findITerm $pin]
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [find_net $net]
}

# Dead logic: a cell whose outputs no longer reach any pin but antenna diodes goes, with those
# diodes, and then the cells that fed only it.
proc live_loads {net} {
  global diode_master
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $diode_master} {
      return 1
    }
  }
  return 0
}

set removed {}
set waiting $released
while {[llength $waiting]} {
  set waiting [lassign $waiting name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [live_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set diode [$iterm getInst]
      lappend removed [$diode getName]
      odb::dbInst_destroy $diode
    }
  }
  if {$driver eq "" || [regexp {__(s?e?df|dl|sdl)|sky130_sram_} [[$driver getMaster] getName]]} {
    continue
  }
  set outputs_dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net && [live_loads [$iterm getNet]]} {
      set outputs_dead 0
    }
  }
  if {!$outputs_dead} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend inputs [$input getName]
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
  lappend waiting {*}$inputs
}
set removed_file [open $stage_dir/eco_removed.txt w]
puts $removed_file [join [lsort $removed] \n]
close $removed_file
puts "eco: [llength $added] cells added, [llength $removed] removed"

# First places: each new cell at the middle of the placed pins it connects to, a wide net
# counting by its driver alone, repeated so that cells that see only new cells follow them.
set location [dict create]
for {set round 0} {$round < 12} {incr round} {
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} continue
      set pins [$net getITerms]
      foreach other $pins {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[llength $pins] > 16 && ![$other isOutputSignal]} continue
        if {[dict exists $location $other_inst]} {
          lappend points [dict get $location $other_inst]
        } elseif {[$other_inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lappend points [centre $other_inst]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict set location $inst [list $x $y]
    }
  }
}
foreach inst $added {
  if {![dict exists $location $inst]} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $location $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Each new flop joins the core clock tree at the leaf of the nearest core flop, and its scan
# enable the nearest branch of the enable's buffer tree.
set domains [scan_domains]
set core_flops {}
dict for {inst domain} $domains {
  if {$domain eq "core" && [lsearch -exact $new_flops $inst] < 0} {
    lappend core_flops $inst
  }
}
proc nearest {insts point} {
  set best ""
  set best_distance {}
  foreach inst $insts {
    set here [distance [centre $inst] $point]
    if {$best eq "" || $here < $best_distance} {
      set best $inst
      set best_distance $here
    }
  }
  return $best
}
foreach flop $new_flops {
  set neighbour [nearest $core_flops [centre $flop]]
  [$flop findITerm CLK] connect [[$neighbour findITerm CLK] getNet]
  [$flop findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
}

# Scan chains, traced from their inputs through the scan data pins. A net may reach the next
# flop through hold buffers and the repair's inverter pairs, so the search looks through up to
# six of them.
proc scan_successor {net} {
  set waiting [list $net 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current depth]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [regexp {^scan_lockup_} [$inst getName]])} {
        return [list $inst $current]
      }
      if {$depth < 6 && [regexp {__(dlygate|dlymetal|buf_|clkbuf_|inv_|clkinv_)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  return {}
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[llength [set next [scan_successor $net]]]} {
    lassign $next inst feed
    lappend members [list $inst $feed]
    set net [[$inst findITerm Q] getNet]
  }
  dict set chains $chain $members
}

# Each new flop goes into the chain of the nearest core flop that has a core flop after it,
# between the two.
foreach flop $new_flops {
  set best {}
  dict for {chain members} $chains {
    for {set at 0} {$at < [llength $members] - 1} {incr at} {
      lassign [lindex $members $at] inst
      lassign [lindex $members [expr {$at + 1}]] next feed
      if {[lsearch -exact $new_flops $inst] >= 0 || [lsearch -exact $new_flops $next] >= 0} continue
      if {![dict exists $domains $inst] || [dict get $domains $inst] ne "core"} continue
      if {![dict exists $domains $next] || [dict get $domains $next] ne "core"} continue
      set here [distance [centre $inst] [centre $flop]]
      if {![llength $best] || $here < [lindex $best 0]} {
        set best [list $here $chain $at]
      }
    }
  }
  lassign $best - chain at
  set members [dict get $chains $chain]
  lassign [lindex $members [expr {$at + 1}]] next feed
  set output [scan_output_net $flop Q]
  [$flop findITerm SCD] connect $feed
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  set members [lreplace $members [expr {$at + 1}] [expr {$at + 1}] [list $flop $feed] [list $next $output]]
  dict set chains $chain $members
}
set listing [open $stage_dir/scan_chains.txt w]
set lengths {}
dict for {chain members} $chains {
  set flops [lmap member $members { expr {[regexp {^scan_lockup_} [[lindex $member 0] getName]] ? [continue] : [lindex $member 0]} }]
  lappend lengths [llength $flops]
  puts $listing "chain $chain length [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
}
close $listing
puts "eco: scan chains of $lengths flops"
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
  error "eco: scan chains differ by more than 10%"
}

# legal places for the new cells alone
legalize_new_cells $routed
check_placement -verbose

# Cone inputs taken from the routed design read the nearest copy of their signal in its buffer
# trees, so that no far driver gets a long new branch. An input port is read behind its buffer.
proc buffered_copies {net} {
  set copies [list $net]
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend copies [$output getNet]
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $copies
}
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}
set moved_inputs 0
foreach name $eco_leaf_nets {
  set net [find_net $name]
  set copies [buffered_copies $net]
  if {[llength $copies] < 2} continue
  if {[llength [$net getBTerms]]} {
    set copies [lrange $copies 1 end]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $added $inst] < 0 || ![$iterm isInputSignal]} continue
    set point [centre $inst]
    set best [lindex $copies 0]
    foreach copy $copies {
      if {[distance [driver_point $copy] $point] < [distance [driver_point $best] $point]} {
        set best $copy
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs cone inputs moved to a nearer buffer"

# New cells are sized for their loads and paths, and the release nets that they read may be
# buffered. The other cells and nets of the release stay as they are, because the estimates that
# guide the repair would otherwise rebuffer routed nets, the clock's among them.
estimate_parasitics -placement
set new_nets [dict create]
foreach name [concat $eco_new_nets $eco_leaf_nets] {
  dict set new_nets $name 1
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {CLK SCE SCD}} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $added $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $new_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
  $object setDoNotTouch 0
}
legalize_new_cells $routed
check_placement -verbose
global_connect

# Nets that lost a pin keep wires to it, so they are routed again with those of new cells.
foreach name $released {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
route_changed_nets $routed $stage_dir

# fill back where no new cell stands, then new fill in the gaps
set taken [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach fill $fills {
  lassign $fill name master x y orient
  set width [[find_master $master] getWidth]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {!$free} continue
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco: [llength $fills] fill cells, $restored back in place"
filler_placement -prefix ECO1_FILLER_ $fill_masters
global_connect
check_placement -verbose

extract_corners $stage_dir
report_design_area
report_stage final
report_sram_pin_slews final {slow fast}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $stage_dir/$design.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
