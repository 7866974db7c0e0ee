# Endpoints reached by each timing exception of los_engine, in one mode

source flow/settings.tcl

# inputs
if {![info exists ::env(MODE)] || $::env(MODE) ni {fast slow shift}} {
  error "exception_counts.tcl: set MODE to fast, slow or shift"
}
set mode $::env(MODE)
set def_file [expr {[info exists ::env(EXCEPTION_DEF)] ? $::env(EXCEPTION_DEF) : "$flow_dir/final/$design.def"}]
set list_dir [expr {[info exists ::env(EXCEPTION_LIST_DIR)] ? $::env(EXCEPTION_LIST_DIR) : ""}]
foreach path [list $tech_lef $cell_lef $sram_lef $slow_lib $sram_lib $def_file $sdc_file] {
  if {![file readable $path]} {
    error "exception_counts.tcl: $path missing"
  }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $def_file

# Each exception is recorded with its line as the constraints are read. The file is sourced
# rather than read with read_sdc, so that the line of a command inside a loop is known.
set exceptions {}
foreach command {set_case_analysis set_max_delay set_false_path set_multicycle_path set_min_delay set_clock_groups set_disable_timing} {
  rename ::$command ::recorded_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq [file normalize $::sdc_file]} {
      lappend ::exceptions [list COMMAND [dict get $frame line] $args]
    }
    uplevel 1 [list ::recorded_COMMAND {*}$args]
  }]
}
set ::MODE $mode
set clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# endpoints of the timing graph
set endpoints [dict create]
foreach pin [sta::endpoints] {
  dict set endpoints [get_full_name $pin] 1
}

# clocks of each register, and the pins that launch its data
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [get_property $pin instance]]
  foreach clock [get_property $pin clocks] {
    dict lappend register_clocks $instance [get_name $clock]
  }
}
set register_outputs [dict create]
foreach pin [all_registers -output_pins] {
  dict lappend register_outputs [get_full_name [get_property $pin instance]] $pin
}

# clocks of the port delays
# An input's clock is read from the tags of its arrivals, an output's from its path ends.
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set port_clocks [dict create]
foreach port [all_inputs] {
  set pin [sta::get_port_pin $port]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set iterator [$vertex path_iterator $edge max]
      while {[$iterator has_next]} {
        foreach word [[$iterator next] tag] {
          if {$word in $clock_names} {
            dict lappend port_clocks [get_name $port] $word
          }
        }
      }
      $iterator finish
    }
  }
}
foreach port [all_outputs] {
  foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 10 -endpoint_path_count 10] {
    set clock [$path_end target_clk]
    if {$clock ne "NULL"} {
      dict lappend port_clocks [get_name $port] [get_name $clock]
    }
  }
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

proc clocked_by {name clocks} {
  foreach table [list $::register_clocks $::port_clocks] {
    if {[dict exists $table $name]} {
      foreach clock [dict get $table $name] {
        if {$clock in $clocks} {
          return 1
        }
      }
    }
  }
  return 0
}

# Buses are shown as name[*] with their width.
proc summary {objects} {
  set widths [dict create]
  foreach name [object_names $objects] {
    regsub {\[[0-9]+\]$} $name {[*]} base
    dict incr widths $base
  }
  set words {}
  dict for {base width} $widths {
    lappend words [expr {$width > 1 ? "$base ($width)" : $base}]
  }
  return [join $words ", "]
}

# Returns the clocks among objects, or the other objects, by kind.
proc split_objects {objects} {
  set clocks {}
  set others {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Clock { lappend clocks [get_name $object] }
      Port - Pin { lappend others $object }
      default { error "exception_counts.tcl: [sta::object_type $object] [get_full_name $object] is not counted" }
    }
  }
  return [list $clocks $others]
}

# endpoints that one exception reaches
proc reached_endpoints {from to} {
  lassign [split_objects $from] from_clocks from_objects
  lassign [split_objects $to] to_clocks to_objects
  set to_names [object_names $to_objects]

  # startpoints
  set starts $from_objects
  foreach clock $from_clocks {
    dict for {instance pins} $::register_outputs {
      if {[clocked_by $instance $clock]} {
        lappend starts {*}$pins
      }
    }
    foreach port [all_inputs] {
      if {[clocked_by [get_name $port] $clock]} {
        lappend starts $port
      }
    }
  }
  # Without -from, a -to pin counts when anything reaches it.
  if {[llength $from] == 0} {
    if {[llength $to_clocks] > 0 || [llength $to_objects] == 0} {
      error "exception_counts.tcl: an exception without -from must name pins or ports with -to"
    }
    set reached {}
    foreach object $to_objects {
      set name [get_full_name $object]
      if {[dict exists $::endpoints $name] && [llength [get_fanin -to $object -startpoints_only]] > 0} {
        lappend reached $name
      }
    }
    return [lsort -unique $reached]
  }
  if {[llength $starts] == 0} {
    return {}
  }

  set reached {}
  foreach pin [get_fanout -from $starts -endpoints_only] {
    set name [get_full_name $pin]
    if {![dict exists $::endpoints $name]} {
      continue
    }
    if {[llength $to_clocks] > 0} {
      regsub {/[^/]+$} $name {} owner
      if {![clocked_by $owner $to_clocks] && ![clocked_by $name $to_clocks]} {
        continue
      }
    }
    if {[llength $to_objects] > 0 && $name ni $to_names} {
      continue
    }
    lappend reached $name
  }
  return [lsort -unique $reached]
}

# one row an exception
set row_format "%-6s %5s  %-20s %-52s %9s"
puts [format $row_format mode line command scope endpoints]
set total 0
set union [dict create]
set row 0
foreach exception $exceptions {
  lassign $exception command line arguments
  incr row
  if {$command in {set_clock_groups set_disable_timing}} {
    error "exception_counts.tcl: line $line, $command is not counted"
  }
  if {$command eq "set_case_analysis"} {
    lassign $arguments value objects
    puts [format $row_format $mode $line $command "[summary $objects] = $value" -]
    continue
  }

  set from {}
  set to {}
  set flags {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from { set from [lindex $arguments [incr index]] }
      -to { set to [lindex $arguments [incr index]] }
      -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        error "exception_counts.tcl: line $line uses $word, which this count does not follow"
      }
      -setup - -hold { lappend flags $word }
    }
  }
  set scope $flags
  if {[llength $from] > 0} {
    lappend scope from [summary $from]
  }
  if {[llength $to] > 0} {
    lappend scope to [summary $to]
  }
  set scope [join $scope " "]
  set reached [reached_endpoints $from $to]
  puts [format $row_format $mode $line $command $scope [llength $reached]]
  incr total [llength $reached]
  foreach name $reached {
    dict set union $name 1
  }
  if {$list_dir ne ""} {
    file mkdir $list_dir
    set stream [open [file join $list_dir ${mode}_${row}_$line.txt] w]
    puts $stream [join $reached \n]
    close $stream
  }
}
puts [format "total %s %d on %d distinct endpoints" $mode $total [dict size $union]]
