# Stage summary: function and spare cells, area and slack

proc report_stage {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cells [dict create function 0 spare 0]
  set area [dict create function 0.0 spare 0.0]
  set spares_loose 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {tapvpwrvgnd|decap|fill} [$master getName]]} continue
    set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "function"}]
    dict incr cells $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$kind eq "spare" && ![$inst isFixed]} {
      incr spares_loose
    }
  }
  puts [format "stage %s: %d function cells, %.0f um2, without taps, fill, decap and spares" $stage \
    [dict get $cells function] [dict get $area function]]
  puts [format "stage %s: %d spare cells, %.0f um2, %d of them not fixed" $stage \
    [dict get $cells spare] [dict get $area spare] $spares_loose]
  puts "stage $stage: setup, all corners"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  puts "stage $stage: hold, all corners"
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner {slow fast} {
    puts "stage $stage: worst setup and hold endpoints at the $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
  }
}

# the kit's cut resistances on the via layers, ahead of an extraction
proc set_via_resistance {} {
  dict for {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# extracted parasitics of the routed wires at both corners, maximum rules for the slow corner
# and minimum for the fast, also written as SPEF
proc extract_corners {spef_dir} {
  global extraction_rules_dir design
  set_via_resistance
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef_dir/${design}_$corner.spef
    read_spef -corner $corner $spef_dir/${design}_$corner.spef
  }
}

# worst slew at the SRAM input and clock pins, at each corner
proc report_sram_pin_slews {stage corners} {
  global sram_master
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "direction == input"]
  foreach corner $corners {
    set worst [dict create input {0.0 none} clock {0.0 none}]
    foreach pin $pins {
      set name [get_full_name $pin]
      set kind [expr {[regexp {/clk[01]$} $name] ? "clock" : "input"}]
      with_output_to_variable line { report_slews -corner $corner -digits 3 $pin }
      foreach slew [regexp -all -inline {[0-9]+\.[0-9]+} [lrange [split $line] 1 end]] {
        if {$slew > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $slew $name]
        }
      }
    }
    dict for {kind figure} $worst {
      puts [format "stage %s: worst slew at SRAM %s pins, %s corner: %.3f ns at %s" $stage $kind $corner {*}$figure]
    }
  }
}
