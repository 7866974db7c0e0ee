# Clock insertion delay and skew of los_engine for one mode and one corner

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir targets.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# tighter insertion and skew limits for the core clock, as the flow's gate asks
set core_insertion_limit [env_or CORE_INSERTION_LIMIT_NS ""]
if {$core_insertion_limit ne ""} {
  dict set clock_limits core_clk [lreplace [dict get $clock_limits core_clk] 0 0 $core_insertion_limit]
}
set core_skew_limit [env_or CORE_SKEW_LIMIT_NS ""]
if {$core_skew_limit ne ""} {
  dict set clock_limits core_clk [lreplace [dict get $clock_limits core_clk] 1 1 $core_skew_limit]
}

set failures 0
proc report {name ok value limit {remark ""}} {
  puts [string trimright [format "%s %s %s %s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $value $limit $remark]]
  if {!$ok} {
    incr ::failures
  }
}

# inputs
set mode [env_or MODE fast]
set corner [env_or CORNER ss_100C_1v60]
set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms sky130hd]]
set pdk_dir [file join [env_or PDK_ROOT /opt/pdk] sky130A libs.ref]
set tech_lef [env_or TECH_LEF [file join $platform_dir lef sky130_fd_sc_hd.tlef]]
set cell_lef [env_or SC_LEF [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]]
set macro_lef [env_or MACRO_LEF [file join $pdk_dir sky130_sram_macros lef $macro_master.lef]]
set cell_lib [file join $pdk_dir sky130_fd_sc_hd lib sky130_fd_sc_hd__$corner.lib]
set macro_lib [env_or MACRO_LIB [file join $pdk_dir sky130_sram_macros lib ${macro_master}_TT_1p8V_25C.lib]]
set def_file [env_or CLOCK_DEF build/flow/final/los_engine.def]
set spef_file [env_or CLOCK_SPEF [file rootname $def_file].spef]
set sdc_file [env_or SDC_FILE constraints/los_engine.sdc]
set rc_file [env_or RC_FILE [file join $platform_dir setRC.tcl]]

if {![dict exists $clock_ports $mode]} {
  puts "FAIL mode $mode not_a_functional_mode"
  exit 1
}
foreach path [list $tech_lef $cell_lef $macro_lef $cell_lib $macro_lib $def_file $sdc_file] {
  if {![file readable $path]} {
    puts "FAIL input $path missing"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
read_liberty $cell_lib
read_liberty $macro_lib
read_def $def_file

# constraints of the mode, with the tree built
set MODE $mode
set ::env(MODE) $mode
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

if {[file readable $spef_file]} {
  read_spef $spef_file
  puts "note parasitics from $spef_file"
} else {
  source $rc_file
  estimate_parasitics -placement
  puts "note no SPEF at $spef_file, parasitics estimated from placement"
}
sta::find_timing 1

# latest arrival of a clock's rising edge at a pin, in ns
proc rise_arrival {pin clock_name} {
  set latest ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set iterator [$vertex path_iterator $transition max]
      while {[$iterator has_next]} {
        set path [$iterator next]
        set tag [$path tag]
        if {[lindex $tag 3] eq $clock_name && [lindex $tag 4] eq "^" && [string first "(genclk)" $tag] < 0} {
          set arrival [expr {[$path arrival] * 1e9}]
          if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
          }
        }
      }
      $iterator finish
    }
  }
  return $latest
}

proc port_arrival {port_name} {
  set pin [sta::get_port_pin [get_ports $port_name]]
  set latest 0.0
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL"} {
      set latest [expr {max($latest, [$path arrival] * 1e9)}]
    }
  }
  return $latest
}

foreach {clock_name limits} $clock_limits {
  lassign $limits max_insertion max_skew
  set label "${clock_name}_${mode}_$corner"
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    report ${label}_insertion_ns 0 no_clock $max_insertion
    continue
  }
  set port_name [dict get $clock_ports $mode $clock_name]
  set origin [port_arrival $port_name]

  set latest ""
  set earliest ""
  set flop_latest ""
  set flop_earliest ""
  set sinks 0
  set macro_sinks 0
  set unreached 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set arrival [rise_arrival $pin $clock_name]
    if {$arrival eq ""} {
      incr unreached
      continue
    }
    set arrival [expr {$arrival - $origin}]
    set name [get_full_name $pin]
    set is_macro [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $macro_master}]
    incr sinks
    if {$is_macro} {
      incr macro_sinks
    } else {
      if {$flop_latest eq "" || $arrival > $flop_latest} {
        set flop_latest $arrival
      }
      if {$flop_earliest eq "" || $arrival < $flop_earliest} {
        set flop_earliest $arrival
      }
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name $is_macro]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name $is_macro]
    }
  }
  if {$sinks == 0 || $unreached > 0} {
    report ${label}_sinks 0 "${sinks}_reached_${unreached}_not" all_reached
    continue
  }
  set expected_macro_pins [dict get $clock_macro_pins $clock_name]
  report ${label}_sram_pins [expr {$macro_sinks == $expected_macro_pins}] $macro_sinks $expected_macro_pins

  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  puts [format "note %s from %s: %d pins (%d SRAM), latest %.3f ns at %s, earliest %.3f ns at %s" \
    $clock_name $port_name $sinks $macro_sinks $insertion [lindex $latest 1] [lindex $earliest 0] [lindex $earliest 1]]
  if {$flop_latest ne ""} {
    puts [format "note %s flops alone: latest %.3f ns, spread %.3f ns" $clock_name $flop_latest [expr {$flop_latest - $flop_earliest}]]
  }
  # An SRAM pin's figure rests on the macro's typical-only model.
  set insertion_remark [expr {[lindex $latest 2] ? "estimate" : ""}]
  set skew_remark [expr {[lindex $latest 2] || [lindex $earliest 2] ? "estimate" : ""}]
  report ${label}_insertion_ns [expr {$insertion <= $max_insertion}] [format %.3f $insertion] $max_insertion $insertion_remark
  report ${label}_skew_ns [expr {$skew <= $max_skew}] [format %.3f $skew] $max_skew $skew_remark
}

if {$failures > 0} {
  puts "clock targets $mode $corner: $failures failed"
  exit 1
}
puts "clock targets $mode $corner: all passed"
exit 0
