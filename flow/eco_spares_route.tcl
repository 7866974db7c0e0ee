# Metal-only ECO, second part: routing of the changed nets alone, in a session of its own read
# from DEF. Every other net is made special with its wires as fixed shapes, so that the router
# neither moves nor rips them up. The changed nets are held to the layers below met4 and their
# wiring is taken back into the edited DEF afterwards. Antenna violations are cured by metal
# bridges only, since no cell may be added.

source flow/settings.tcl
source flow/eco_settings.tcl
source flow/eco_wires.tcl

set eco_signal_layers met1-$eco_top_layer
set stage_dir $flow_dir/eco_spares
set route_dir $stage_dir/route
file mkdir $route_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $stage_dir/${design}_trimmed.def
set block [ord::get_db_block]

set changed [dict create]
set listing [open $stage_dir/changed_nets.txt]
set new_pins [dict create]
foreach line [split [string trim [read $listing]] \n] {
  lassign [regexp -all -inline {\S+} $line] name how inst pin
  if {$how in {route keep}} {
    dict set changed $name $how
  } elseif {$how eq "new"} {
    dict lappend new_pins $name "$inst/$pin"
  }
}
close $listing
set cuts [dict create]
set listing [open $stage_dir/cuts.txt]
foreach line [split [string trim [read $listing]] \n] {
  if {$line eq ""} continue
  lassign [regexp -all -inline {\S+} $line] name - layer x y
  dict lappend cuts $name [list $layer $x $y]
}
close $listing

# A net that keeps its wiring is routed only from its new pins to where its wiring was cut. For
# that, the shapes at the cut become a temporary pin of the net, the rest of its wiring is held
# as fixed shapes of a stand-in net, and its old pins leave it for this session. The kept wiring
# itself is taken back from the edited DEF.
proc keep_as_branch {net pins points} {
  set block [ord::get_db_block]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: kept net [$net getName] has no wires"
  }
  set tag [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  set stand_in [odb::dbNet_create $block eco_kept_$tag]
  $stand_in setSpecial
  set held [odb::dbSWire_create $stand_in ROUTED]
  set bterm [odb::dbBTerm_create $net eco_cut_$tag]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  set joins 0
  foreach shape [wire_shapes $wire] {
    lassign $shape layer x1 y1 x2 y2
    set at_cut 0
    foreach point $points {
      lassign $point name x y
      if {$name eq [$layer getName] && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        set at_cut 1
      }
    }
    if {$at_cut} {
      odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
      incr joins
    } else {
      odb::dbSBox_create $held $layer $x1 $y1 $x2 $y2 NONE
    }
  }
  if {$joins == 0} {
    error "eco: no shape of [$net getName] lies at its cut"
  }
  $bpin setPlacementStatus FIRM
  odb::dbWire_destroy $wire
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
      $iterm disconnect
    }
  }
}

# held nets: each wire's rectangles and via shapes become special boxes on their layers
set held 0
set boxes 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {[dict exists $changed [$net getName]]} {
    set name [$net getName]
    if {[dict get $changed $name] eq "keep"} {
      if {![dict exists $cuts $name] || ![dict exists $new_pins $name]} {
        error "eco: kept net $name has no cut or no new pin"
      }
      keep_as_branch $net [dict get $new_pins $name] [dict get $cuts $name]
    } elseif {$wire ne "NULL"} {
      error "eco: changed net $name still has wires"
    }
    continue
  }
  # nets with a single pin, such as unread macro outputs, have no wires and stay as they are
  if {$wire eq "NULL"} {
    $net setSpecial
    incr unrouted
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    odb::dbSBox_create $special {*}$shape NONE
    incr boxes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as $boxes fixed shapes, $unrouted without wires, [dict size $changed] nets to route"

# the changed nets on the lower layers only
set_routing_layers -signal $eco_signal_layers
global_route -guide_file $route_dir/route.guide -verbose
repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
detailed_route -output_drc $route_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $eco_signal_layers -] 0] \
  -top_routing_layer [lindex [split $eco_signal_layers -] end] -bridge_antennas -verbose 1
if {[check_antennas -report_file $route_dir/antenna.rpt] > 0} {
  error "eco: the changed nets break antenna rules, and no diode may be added"
}

# Only the changed nets' wiring leaves this session: the held nets' shapes are dropped first,
# since some of them, such as a via's cut, can't be written as special wires.
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $route_dir/$design.def
