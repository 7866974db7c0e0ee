# Timing ECO on the routed design: repair on extracted parasitics, then incremental routing

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source flow/eco_route.tcl

read_db $flow_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
routed_session_settings $flow_dir/eco

# parasitics
# The routed wires are extracted here, as in every round of the clock balance, so that the
# balance compares arrivals of one extraction only.
extract_corners $flow_dir/eco
report_stage eco_start

# clock balance on extracted wires
# The tree was balanced on estimated wires, which misjudge single branches. Here every clock pin
# of the core clock is brought into a window below the latest sink, in rounds. A round makes at
# most one move on each branch or gate that lies early, routes the changed nets and extracts the
# wires again, because the timer prices a new net without its wire. A move that carried its
# branch or gate past its bound is undone in the next round, and that move is not made there
# again, though a smaller one may be. The moves, each with the rise that it gave in trials on
# this layout:
# - a branch's tap buffer at the group centre one size down (0.12 ns), unless its edge at the
#   leaves then grows slower than the tap slew limit;
# - a strong or a small buffer ahead of that tap buffer (0.17 or 0.25 ns);
# - a small buffer ahead of the branch's driver at the central tap (0.34 ns);
# - a small buffer ahead of a gate's clock pin (0.21 ns), because the gates of one branch differ
#   by their loads. The gates keep the size that their wrapper names.
# Each takes the smallest move that covers its lag within its room, else the largest that fits.
# A register branch is early while its earliest sink lies before the window. A fence's branch is
# also early while its latest lies more than the fence aim below the latest, or its earliest less
# than the read advance after its macro's read clock. A macro's read clock (clk1) is brought to
# the window's start, but never closer than the read advance to its fence's earliest register:
# the fence captures its data half a cycle later, so an earlier clk1 widens that read. A gate does
# not move in a round in which its branch moves.
proc clock_sinks {net} {
  set sinks {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_|__sdlclkp_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# earliest and latest arrival of the sinks behind a net
proc sink_window {net} {
  set arrivals [lmap pin [clock_sinks $net] { get_property $pin arrival_max_rise }]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# a balance buffer ahead of a pin, placed at the pin's cell; returns the buffer
proc pad_pin {inst pin cell} {
  set location [$inst getLocation]
  unset_dont_touch [get_nets -of_objects [get_pins [$inst getName]/$pin]]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin] \
    -location [list [expr {[lindex $location 0] / $::dbu}] [expr {[lindex $location 1] / $::dbu}]] \
    -buffer_name clock_balance_eco_ -net_name clock_balance_net_eco_
  return [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
}

# a balance buffer taken out again, its load back on its input net; returns that net, which
# must be routed again
proc unpad {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $input
}

# a clock cell swapped to another size; returns the master that it had
proc resize {inst master} {
  set old [[$inst getMaster] getName]
  unset_dont_touch [get_cells [$inst getName]]
  replace_cell [get_cells [$inst getName]] $master
  return $old
}

# the branch driver at the central tap that a gate hangs on
proc gate_branch {gate} {
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^clock_balance_} [[$driver getInst] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# the fence branch of a macro's read clock branch
proc read_clock_fence {branch} {
  set macro ""
  foreach pin [clock_sinks [[$branch findITerm X] getNet]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
      set macro [get_full_name [get_cells -of_objects $pin]]
    }
  }
  return clock_branch_fence_[string range [read_fence_name [regsub {\.memory\.macro$} $macro {}]] 5 end]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set branches {}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_branch_} [$inst getName]] && ![regexp {_repeater_[0-9]+$} [$inst getName]]} {
    lappend branches $inst
  } elseif {[regexp {dlclkp} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# each fence's read clock branch, and each read clock's fence branch
set read_clocks [dict create]
set read_fences [dict create]
foreach branch $branches {
  if {[string match clock_branch_sram_*_clk1 [$branch getName]]} {
    set fence [read_clock_fence $branch]
    dict set read_clocks $fence [$branch getName]
    dict set read_fences [$branch getName] $fence
  }
}
set target [tcl::mathfunc::max {*}[lmap branch $branches { lindex [sink_window [[$branch findITerm X] getNet]] 1 }]]
set window_start [expr {$target - $clock_balance_window}]
set added 0
set resized 0
set undone 0
# rise that each move gave where it was made, by branch or gate and move
set rise [dict create]
set last_move [dict create]
for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
  set windows [dict create]
  foreach branch $branches {
    dict set windows [$branch getName] [sink_window [[$branch findITerm X] getNet]]
  }
  set items {}
  foreach branch $branches {
    set name [$branch getName]
    lassign [dict get $windows $name] earliest latest
    set lag [expr {$window_start - $earliest}]
    set bound $target
    if {[string match clock_branch_fence_* $name]} {
      set read_clock [lindex [dict get $windows [dict get $read_clocks $name]] 0]
      set lag [expr {max($lag, $target - $clock_fence_aim - $latest, $read_clock + $clock_read_advance - $earliest)}]
    } elseif {[dict exists $read_fences $name]} {
      set bound [expr {min($target, [lindex [dict get $windows [dict get $read_fences $name]] 0] - $clock_read_advance)}]
    }
    set moves {}
    set tap [$block findInst [regsub {^clock_branch_} $name clock_tap_]]
    if {$tap ne "NULL"} {
      set size [lsearch -exact $clock_tap_sizes [[$tap getMaster] getName]]
      if {$size >= 0 && $size < [llength $clock_tap_sizes] - 1} {
        lappend moves [list small $tap $clock_tap_small_rise]
      }
      lappend moves [list tap_pad_strong $tap $clock_tap_strong_pad_rise]
      lappend moves [list tap_pad $tap $clock_tap_pad_rise]
    }
    lappend moves [list pad $branch $clock_branch_pad_rise]
    lappend items [list $branch $earliest $latest $lag $bound $moves]
  }
  foreach gate $gates {
    lassign [sink_window [[$gate findITerm GCLK] getNet]] earliest latest
    lappend items [list $gate $earliest $latest [expr {$window_start - $earliest}] $target \
      [list [list pad $gate $clock_gate_pad_rise]]]
  }

  set routed [placed_cells]
  global_route -start_incremental
  set moved {}
  set reopened {}
  set round_moves 0
  set round_undone 0
  set blocked 0
  foreach item $items {
    lassign $item inst earliest latest lag bound moves
    set name [$inst getName]
    if {[dict exists $last_move $name]} {
      lassign [dict get $last_move $name] move undo latest_before
      dict unset last_move $name
      set slew 0.0
      if {$move eq "small"} {
        set slew [get_property [get_pins [[lindex $undo 0] getName]/X] slew_max]
      }
      if {$latest > $bound || $slew > $clock_tap_max_slew} {
        puts [format "eco: clock %s %s undone, latest %.3f ns after %.3f, bound %.3f, slew %.3f" \
          $name $move $latest $latest_before $bound $slew]
        if {$move eq "small"} {
          resize {*}$undo
          incr resized -1
        } else {
          lappend reopened [unpad $undo]
          incr added -1
        }
        # The move keeps its measured rise as its step, so it is made again only where that
        # fits, and it is barred where the edge was too slow.
        dict set rise $name,$move [expr {$slew > $clock_tap_max_slew ? Inf : $latest - $latest_before}]
        incr round_undone
        continue
      }
      dict set rise $name,$move [expr {$latest - $latest_before}]
    }
    if {$lag <= 0 || $round == $clock_balance_rounds} continue
    if {[string match *dlclkp* [[$inst getMaster] getName]] && [gate_branch $inst] in $moved} continue

    # smallest move that covers the lag within the room, else the largest that fits
    set room [expr {$bound - $latest}]
    set fitting {}
    foreach move $moves {
      lassign $move kind cell default
      set step [expr {[dict exists $rise $name,$kind] ? [dict get $rise $name,$kind] : $default}]
      if {$step <= $room} {
        lappend fitting [list $kind $cell $step]
      }
    }
    set fitting [lsort -real -index 2 $fitting]
    set chosen [lindex $fitting end]
    foreach move $fitting {
      if {[lindex $move 2] >= $lag} {
        set chosen $move
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "eco: clock %s left early, %.3f to %.3f ns, bound %.3f" $name $earliest $latest $bound]
      incr blocked
      continue
    }
    lassign $chosen kind cell step
    if {$kind eq "small"} {
      set smaller [lindex $clock_tap_sizes [expr {[lsearch -exact $clock_tap_sizes [[$cell getMaster] getName]] + 1}]]
      dict set last_move $name [list small [list $cell [resize $cell $smaller]] $latest]
      incr resized
    } else {
      if {[string match clock_* [$cell getName]]} {
        unset_dont_touch [get_cells [$cell getName]]
      }
      set pin [expr {[string match *dlclkp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
      set buffer [expr {$kind eq "tap_pad_strong" ? $clock_balance_strong_cell : $clock_balance_cell}]
      dict set last_move $name [list $kind [pad_pin $cell $pin $buffer] $latest]
      incr added
    }
    lappend moved $name
    incr round_moves
  }
  puts [format "eco: clock round %d, window %.3f to %.3f ns, %d moves, %d undone, %d early for want of room" \
    $round $window_start $target $round_moves $round_undone $blocked]
  incr undone $round_undone
  if {$round_moves == 0 && $round_undone == 0} {
    global_route -end_incremental
    break
  }
  legalize_new_cells $routed
  route_changed_nets $routed $flow_dir/eco $reopened
  extract_corners $flow_dir/eco
}
puts "eco: $added clock balance buffers, $resized tap buffers one size down, $undone moves undone"
foreach inst [$block getInsts] {
  if {[regexp {^clock_(branch|tap|balance)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|branch|balance)_} [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# cells as balanced
set routed [placed_cells]
global_route -start_incremental

# repair
# Setup is repaired up to the fast mode's goal and a guard by sizing cells alone. On the routed
# design the repair's buffering step rebuffers far more nets than fail, each of them routed again,
# and takes the block over its cell count where sizing alone comes within picoseconds of the
# margin (run 50). No buffer is taken out either, which would thin the scan enable's tree (see the
# tree stage).
repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp -skip_buffer_removal \
  -skip_buffering
# Hold is repaired with more margin here than after the tree, because sign-off's hold has come
# out up to 45 ps under the flow's on paths into the fences.
repair_timing -hold -hold_margin $routed_hold_margin
# slew and load last, over the hold buffers too
repair_slew_and_load
legalize_new_cells $routed
check_placement -verbose
global_connect

# incremental routing
route_changed_nets $routed $flow_dir/eco

extract_corners $flow_dir/eco
report_stage eco

write_db $flow_dir/eco/$design.odb
write_def $flow_dir/eco/$design.def
