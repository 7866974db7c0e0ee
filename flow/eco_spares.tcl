# Metal-only ECO, first part: the patch's gates are bound to free spare cells of the routed
# release database and wired up. No cell is added, moved or resized. Every net that gains or loses
# a pin is listed for the routing session, and loses its wires unless they reach above the ECO's
# top layer. The
# edited database is written as DEF for that session.

source flow/settings.tcl
source flow/libraries.tcl
source flow/eco_settings.tcl
source flow/eco_wires.tcl

set base_dir $::env(ECO_BASE)
set stage_dir $flow_dir/eco_spares
set edits_file $::env(ECO_EDITS)
file mkdir $stage_dir

read_db $base_dir/final/$design.odb
set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc find_iterm {spec} {
  lassign [split $spec /] inst_name pin
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# spare clusters: their cells by role, and the centre of each cluster
set clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\w+)$} [$inst getName] - cluster role]} continue
  dict set clusters $cluster cells $role $inst
}
dict for {cluster content} $clusters {
  set xs {}
  set ys {}
  dict for {role inst} [dict get $content cells] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set clusters $cluster centre [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
    [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}
puts "eco: [dict size $clusters] spare clusters"

# A spare is free while every input is on its cluster's tie nets and its outputs are open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
        return 0
      }
    } elseif {$net eq "NULL" || ![regexp {^spare_\d+_(hi|lo)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Each kind of gate has its ways of being built from spares, in order of preference. A way is a
# list of cells by role with their pin connections; a, b are the gate's inputs, out its output,
# mid a net inside the cluster, lo and hi the cluster's ties. A mux takes input a on its select,
# whose gate area is twice that of a data pin, since a is the input that comes from afar and
# brings the most metal for the antenna rules.
set ways [dict create \
  nand {{{nand {A a B b Y out}}}} \
  and {{{mux {A0 lo A1 b S a X out}}} {{nand {A a B b Y mid}} {inv {A mid Y out}}}} \
  andnot {{{mux {A0 a A1 lo S b X out}}} {{inv {A a Y mid}} {nor {A mid B b Y out}}}} \
  or {{{mux {A0 b A1 hi S a X out}}} {{nor {A a B b Y mid}} {inv {A mid Y out}}}} \
  buffer {{{inv {A a Y mid}} {nand {A hi B mid Y out}}}} \
]

set used_spares {}
set bound_lines {}
set changed_nets [dict create]
set lost_pins [dict create]
set gained_pins [dict create]

# A net whose release wiring reaches above the ECO's layers keeps that wiring, and only its
# branches to pins that it loses are cut back, so that those layers' masks stay as they are.
set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
proc wired_above {net} {
  global top_level
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  foreach shape [wire_shapes $wire] {
    if {[[lindex $shape 0] getRoutingLevel] > $top_level} {
      return 1
    }
  }
  return 0
}

proc mark_changed {net} {
  global changed_nets
  if {$net ne "NULL"} {
    dict set changed_nets [$net getName] $net
  }
}

# Spares and their ties are held from the repairs (dont_touch); the hold is lifted for the edit
# and put back after it.
proc connect_pin {iterm net} {
  set held {}
  foreach object [list [$iterm getInst] [$iterm getNet] $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  mark_changed [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    global lost_pins
    set box [$iterm getBBox]
    dict lappend lost_pins [[$iterm getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $iterm disconnect
  }
  $iterm connect $net
  mark_changed $net
  global gained_pins
  dict lappend gained_pins [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"

  foreach object $held {
    $object setDoNotTouch 1
  }
}

proc net_or_new {name} {
  set block [ord::get_db_block]
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# points that a gate's wires reach: the drivers of its inputs and the pins that it takes over
proc gate_points {inputs moved} {
  set points {}
  foreach net $inputs {
    if {[wired_above $net] && [llength $moved]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  foreach iterm $moved {
    lappend points [centre [$iterm getInst]]
  }
  return $points
}

# Binds a gate to the nearest cluster that has the cells of one of its ways free, and wires it.
proc build_gate {name kind inputs output moved {points {}}} {
  global ways clusters used_spares bound_lines
  if {![llength $points]} {
    set points [gate_points $inputs $moved]
  }
  if {![llength $points]} {
    error "eco: gate $name has no placed pin to go near"
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set anchor [list [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}] [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
  set ranked [lsort -integer -index 1 [lmap cluster [dict keys $clusters] {
    list $cluster [distance $anchor [dict get $clusters $cluster centre]]
  }]]
  foreach entry $ranked {
    lassign $entry cluster reach
    set cells [dict get $clusters $cluster cells]
    foreach way [dict get $ways $kind] {
      set fits 1
      foreach cell $way {
        set role [lindex $cell 0]
        if {![dict exists $cells $role] || ![spare_free [dict get $cells $role]]} {
          set fits 0
          break
        }
      }
      if {!$fits} continue
      set block [ord::get_db_block]
      set nets [dict create a [lindex $inputs 0] b [lindex $inputs 1] out $output \
        lo [$block findNet spare_${cluster}_lo] hi [$block findNet spare_${cluster}_hi]]
      if {[llength $way] > 1} {
        dict set nets mid [net_or_new rev_${name}_mid]
      }
      set roles {}
      foreach cell $way {
        lassign $cell role pins
        set inst [dict get $cells $role]
        foreach {pin what} $pins {
          set net [dict get $nets $what]
          set iterm [$inst findITerm $pin]
          if {[$iterm getNet] ne $net} {
            connect_pin $iterm $net
          }
        }
        lappend used_spares [$inst getName]
        lappend roles [$inst getName]
      }
      foreach iterm $moved {
        connect_pin $iterm $output
      }
      lappend bound_lines [format "%-16s %-7s %-36s cluster %s at %.1f um" $name $kind [join $roles ,] $cluster \
        [expr {$reach / 1000.0}]]
      return
    }
  }
  error "eco: no cluster has the spares for gate $name ($kind)"
}

# gates of the patch, in the order of the edits file
set edits [open $edits_file]
set moves [dict create]
set gates {}
while {[gets $edits line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      lassign $words - name kind output
      lappend gates [list $name $kind [lrange $words 4 end] $output]
    }
    move {
      lassign $words - output
      dict lappend moves $output {*}[lrange $words 2 end]
    }
    default {
      error "eco: unread line in $edits_file: $line"
    }
  }
}
close $edits

foreach gate $gates {
  lassign $gate name kind input_names output_name
  set inputs [lmap input $input_names { find_net $input }]
  set moved {}
  if {[dict exists $moves $output_name]} {
    set moved [lmap spec [dict get $moves $output_name] { find_iterm $spec }]
  }
  build_gate $name $kind $inputs [net_or_new $output_name] $moved
}

# Each scan output is gated by scan mode in front of its output buffer. Scan mode runs along the
# south edge from chain to chain through a buffer in the cluster nearest each output buffer, since
# no single cell drives the 2.9 mm from its pin. The pins are taken from west to east.
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set first_buffer {}
foreach iterm [$scan_mode_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "A" && [regexp {__buf_} [[[$iterm getInst] getMaster] getName]]} {
    set first_buffer [$iterm getInst]
  }
}
if {$first_buffer eq ""} {
  error "eco: no buffer on scan_mode"
}
set mode_net [[$first_buffer findITerm X] getNet]
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] - chain]} {
    lappend ports [list $chain [[$bterm getBBox] xMin] $bterm]
  }
}
foreach port [lsort -integer -index 1 $ports] {
  lassign $port chain - bterm
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set pad_input [$driver findITerm A]
  set chain_end [$pad_input getNet]
  set local_mode [net_or_new rev_scan_mode_$chain]
  build_gate scan_mode_$chain buffer [list $mode_net] $local_mode [list] [list [centre $driver]]
  build_gate scan_gate_$chain and [list $chain_end $local_mode] [net_or_new rev_scan_out_$chain] [list $pad_input]
  set mode_net $local_mode
}

# report of the binding
set report [open $stage_dir/spares_bound.txt w]
puts $report "# gate, kind, spares, cluster and its distance from the gate's pins (Manhattan)"
puts $report [join $bound_lines \n]
close $report
puts [join $bound_lines \n]
set used_file [open $stage_dir/spares_used.txt w]
puts $used_file [join [lsort $used_spares] ,]
close $used_file

# Every net that gained or lost a pin is routed again, from scratch or, where it keeps its
# wiring, by new branches. The kept nets are listed with the pins that they lost.
set listing [open $stage_dir/changed_nets.txt w]
set kept 0
foreach name [lsort [dict keys $changed_nets]] {
  set net [dict get $changed_nets $name]
  if {[wired_above $net]} {
    puts $listing "$name keep"
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      puts $listing "$name pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    if {[dict exists $gained_pins $name]} {
      foreach pin [dict get $gained_pins $name] {
        puts $listing "$name new $pin"
      }
    }
    if {[dict exists $lost_pins $name]} {
      foreach box [dict get $lost_pins $name] {
        puts $listing "$name lost $box"
      }
    }
    incr kept
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $listing "$name route"
}
close $listing
puts "eco: [llength $used_spares] spares used, [dict size $changed_nets] nets to route, $kept of them keep their wiring"

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
