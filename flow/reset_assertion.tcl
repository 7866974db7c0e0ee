# Setup of the sys-side reset assertion paths on a routed database, for one mode at ss: from the
# last stages of the two sys-side synchronizers through the clear pins of the registers that they
# reset to every endpoint behind them

source flow/settings.tcl
set ::MODE $::env(MODE)
set ::GRADE $::env(GRADE)

read_liberty [dict get $view_libraries slow]
read_liberty $sram_lib
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# The timer stops at clear pins unless told otherwise, so these paths are timed only here.
set sta_preset_clear_arcs_enabled 1

set starts [get_pins -hierarchical {*u_sys_reset_sync?stage2_q*/CLK *u_sys_reset_sync?late?stage3_q*/CLK
  *u_sys_core_reset_sync?stage2_q*/CLK}]
puts [format "reset assertion: mode %s grade %s, %d synchronizer stages" $::MODE $::GRADE [llength $starts]]

# worst path over every path group, since the paths end in several clocks' groups
proc report_worst_of_groups {label options} {
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "$label: no path"
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts [format "%s: %.3f ns, %s to %s" $label [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

set outputs [get_ports {pkt_out_data[*] pkt_out_last pkt_out_valid pkt_in_ready}]
report_worst_of_groups "reset assertion outputs" [list -from $starts -to $outputs]
report_worst_of_groups "reset assertion registers" [list -from $starts -to [all_registers -data_pins]]
