# One line for the worst path of a group: slack, startpoint and endpoint

proc report_worst_path {label check options} {
  set paths [find_timing_paths -path_delay $check {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "$label: no path"
    return
  }
  set path [lindex $paths 0]
  puts [format "%s: %.3f ns, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
