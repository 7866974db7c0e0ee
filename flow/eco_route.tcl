# Sessions on the routed design and incremental routing after an ECO

# timing and routing settings of a session on the routed design, after its constraints are read
proc routed_session_settings {stage_dir} {
  global clock_max_slew platform_dir dont_use signal_layers clock_layers route_adjustments \
    npc_padded_masters
  set_max_transition -clock_path $clock_max_slew [all_clocks]
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # A tie cell or an and2_0 beside some cells breaks the implant spacing rule (npc.2). The padding
  # holds for the repairs' own placement of new cells as well as for the legalization.
  set_placement_padding -masters $npc_padded_masters -left 1 -right 1
  file mkdir $stage_dir
}

# Slew and load repair after a routed repair, with 20% to spare on the estimates of the new routes,
# which come out shorter than the extracted wires. The clock muxes' outputs, which feed the
# trunks, are not marked as clock nets, and the repair had put a buffer on core_clk's root
# (0.29 ns more insertion), so they are held.
proc repair_slew_and_load {} {
  set clock_roots [get_nets -of_objects [get_pins -hierarchical {*u_clock_mux?u_merge/Y *u_sys_clock_mux/X}]]
  set_dont_touch $clock_roots
  repair_design -slew_margin 20 -cap_margin 20
  unset_dont_touch $clock_roots
}

# master, location and orientation of every cell, taken before the edits
proc placed_cells {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Legalization that moves only new and resized cells. Cells as they were before the edits are
# locked for it, so that no clock buffer or routed cell makes room and takes new wires.
proc legalize_new_cells {placed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $locked] cells held in place while legalizing"
}

# Nets on new, resized or moved cells lose their wires and are routed again, and so do the nets
# given as extra, such as those whose pins changed when a cell was taken out. Incremental global
# routing must have been started before the edits.
proc route_changed_nets {placed stage_dir {extra {}}} {
  global diode_master antenna_margin signal_layers
  set touched [dict create]
  foreach net $extra {
    dict set touched [$net getName] $net
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  if {[dict size $touched] > 0} {
    repair_antennas $diode_master -jumper_only -ratio_margin $antenna_margin
    repair_antennas $diode_master -iterations 5 -ratio_margin $antenna_margin
    detailed_route -output_drc $stage_dir/drc.rpt \
      -bottom_routing_layer [lindex [split $signal_layers -] 0] \
      -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
  }
  check_antennas -report_file $stage_dir/antenna.rpt
}
