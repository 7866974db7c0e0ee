# Scan insertion on the database: flop swap after the floorplan, stitching after global placement

set scan_library sky130_fd_sc_hd__
set scan_lockup_master sky130_fd_sc_hd__dlxtn_1
# The leg enables of the glitch-free clock mux run on the frame clocks themselves and stay
# out of the chains.
set scan_excluded {u_clock_mux\.}
# first stages of the synchronizer wrappers, which no chain may end on
set scan_first_stage {(^|\.)stage1_q}

proc scan_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# every plain flop to its scan twin, scan enable connected
proc scan_replace {} {
  global scan_library scan_excluded
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp "^${scan_library}(df\[a-z\]+_\[0-9\]+)\$" $master_name -> kind]} continue
    if {[regexp $scan_excluded [$inst getName]]} continue
    set twin [$db findMaster "${scan_library}s$kind"]
    if {$twin eq "NULL"} {
      error "scan: no scan twin of $master_name"
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced"
}

# clock domain of every scan flop, traced from the clock mux outputs through gates and buffers
proc scan_domains {} {
  set block [ord::get_db_block]
  set roots {}
  foreach {domain pattern pin} {core {u_clock_mux\.u_merge$} Y sys {u_sys_clock_mux$} X} {
    set found {}
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "scan: expected one clock mux for the $domain domain, found [llength $found]"
    }
    lappend roots $domain [[[lindex $found 0] findITerm $pin] getNet]
  }
  set domains {}
  foreach {domain root} $roots {
    set waiting [list $root]
    while {[llength $waiting]} {
      set waiting [lassign $waiting net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {__s(df|edf)} $master_name]} {
          if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
            dict set domains $inst $domain
          }
        } elseif {[regexp {clkbuf|clkinv|__buf_|__inv_|dlclkp|dlygate} $master_name]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend waiting [$output getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# location order: stripes west to east, up and down in turn
proc scan_order {insts stripes} {
  set by_x [lsort -real -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] }]]
  set size [expr {max(1, int(ceil(double([llength $by_x]) / $stripes)))}]
  set order {}
  for {set stripe 0} {$stripe * $size < [llength $by_x]} {incr stripe} {
    set part [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]
    set part [lsort -real -index 2 {*}[expr {$stripe % 2 ? "-decreasing" : ""}] $part]
    lappend order {*}[lmap item $part { lindex $item 0 }]
  }
  return $order
}

# eight chains by location, sys flops first and behind a lockup latch where a chain changes
# domain; the chain list (index, length, first and last flop) goes to a file for the scan
# simulation
proc scan_stitch {chains list_file} {
  global scan_lockup_master scan_first_stage
  set block [ord::get_db_block]
  set domains [scan_domains]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {__s(df|edf)} [[$inst getMaster] getName]]} {
      if {![dict exists $domains $inst]} {
        error "scan: [$inst getName] is on neither the core nor the sys clock"
      }
      lappend flops $inst
    }
  }
  set sys [lmap inst $flops { expr {[dict get $domains $inst] eq "sys" ? $inst : [continue]} }]
  set core [lmap inst $flops { expr {[dict get $domains $inst] eq "core" ? $inst : [continue]} }]
  # The read-side fences under the macros share rows, so the stripes would zigzag between two
  # fences 700 um apart. Each fence's flops run as one stretch along its rows instead, after the
  # rest of the core flops, fences west to east.
  set fenced [dict create]
  set open {}
  foreach inst $core {
    set group [$inst getGroup]
    if {$group ne "NULL" && [string match read_* [$group getName]]} {
      dict lappend fenced [$group getName] $inst
    } else {
      lappend open $inst
    }
  }
  set runs {}
  dict for {name members} $fenced {
    set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
    lappend runs [list [$box xMin] [$box yMin] $members]
  }
  set fence_order {}
  set turn 0
  foreach run [lsort -integer -index 0 [lsort -integer -index 1 -decreasing $runs]] {
    set items [lmap inst [lindex $run 2] { list $inst {*}[$inst getLocation] }]
    set items [lsort -integer -index 1 {*}[expr {$turn % 2 ? "-decreasing" : ""}] $items]
    lappend fence_order {*}[lmap item $items { lindex $item 0 }]
    incr turn
  }
  set order [concat [scan_order $sys 1] [scan_order $open $chains] $fence_order]

  # nor end the sys part on one, since the lockup latch that follows would load its output
  set boundary [expr {[llength $sys] - 1}]
  for {set at $boundary} {$at >= 0} {incr at -1} {
    if {![regexp $scan_first_stage [[lindex $order $at] getName]]} break
  }
  if {$at >= 0 && $at != $boundary} {
    set keep [lindex $order $at]
    set order [linsert [lreplace $order $at $at] $boundary $keep]
  }
  set total [llength $order]
  set lockup [[ord::get_db] findMaster $scan_lockup_master]
  set lengths {}
  set latches 0
  set listing [open $list_file w]

  # scan_out gates
  # Each chain leaves through an AND with scan_mode, so that scan_out stays low outside scan
  # mode. The gate stands beside its port, and placement's repair buffers the scan_mode net.
  set output_gate NULL
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {__and2_1$} [$master getName]]} {
        set output_gate $master
      }
    }
  }
  if {$output_gate eq "NULL"} {
    error "scan: no two-input AND in the library"
  }
  set mode [scan_net scan_mode]
  set core_area [$block getCoreArea]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $order $first $last]

    # never end on a synchronizer's first stage
    set end [expr {[llength $members] - 1}]
    for {set at $end} {$at >= 0} {incr at -1} {
      if {![regexp $scan_first_stage [[lindex $members $at] getName]]} break
    }
    if {$at < 0} {
      error "scan: chain $chain holds only first synchronizer stages"
    }
    if {$at != $end} {
      set keep [lindex $members $at]
      set members [lreplace $members $at $at]
      lappend members $keep
    }

    set previous [scan_net "scan_in\[$chain\]"]
    set previous_inst ""
    foreach inst $members {
      if {$previous_inst ne "" && [dict get $domains $inst] ne [dict get $domains $previous_inst]} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
        set location [$previous_inst getLocation]
        $latch setLocation [lindex $location 0] [lindex $location 1]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $previous
        incr latches
      }
      [$inst findITerm SCD] connect $previous
      set previous [scan_output_net $inst Q]
      set previous_inst $inst
    }

    # chain output, freed from its tie
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
      $bterm disconnect
      if {![llength [$tied getBTerms]] && [llength [$tied getITerms]] <= 1} {
        foreach iterm [$tied getITerms] {
          set tie [$iterm getInst]
          $iterm disconnect
          if {[regexp {conb} [[$tie getMaster] getName]]} {
            set busy 0
            foreach pin [$tie getITerms] {
              if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                set busy 1
              }
            }
            if {!$busy} {
              odb::dbInst_destroy $tie
            }
          }
        }
        odb::dbNet_destroy $tied
      }
    }
    set gate [odb::dbInst_create $block $output_gate "scan_out_gate_$chain"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_area xMin]), [$core_area xMax] - [$output_gate getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_area yMin]), [$core_area yMax] - [$output_gate getHeight])}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $mode
    set gated [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
    [$gate findITerm X] connect $gated
    $bterm connect $gated
    lappend lengths [llength $members]
    puts $listing "chain $chain length [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  close $listing

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan: [llength $sys] sys and [llength $core] core flops in $chains chains of $lengths, $latches lockup latches, $chains output gates"
  if {$longest > 1.1 * $shortest} {
    error "scan: chains differ by more than 10% ($shortest to $longest)"
  }
}
