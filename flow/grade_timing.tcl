# Endpoints over budget on a routed database, for one mode, grade and corner

source flow/settings.tcl
set database $::env(TIMING_DB)
set spef $::env(TIMING_SPEF)
set corner_lib [expr {[info exists ::env(TIMING_LIB)] ? $::env(TIMING_LIB) : $slow_lib}]
set ::MODE $::env(MODE)
set ::GRADE $::env(GRADE)
set limit [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0.0}]

read_liberty $corner_lib
read_liberty $sram_lib
read_db $database
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc_file

puts "grade timing: mode $::MODE grade $::GRADE"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -format summary
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3

# named groups, worst setup slack of each
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_master"]
set groups [dict create \
  sram_read [list -through [get_pins -of_objects $sram_cells -filter "direction == output"]] \
  sram_write [list -to [get_pins -of_objects $sram_cells -filter "direction == input"]] \
  converter_inputs [list -from [get_ports {adc_tgt_data[*] adc_ref_data[*]}]] \
  packet_inputs [list -from [get_ports {pkt_in_data[*] pkt_in_last pkt_in_valid pkt_out_ready}]] \
  packet_outputs [list -to [get_ports {pkt_out_data[*] pkt_out_last pkt_out_valid pkt_in_ready}]] \
  scan_inputs [list -from [get_ports {scan_in[*] scan_en scan_mode}]] \
  scan_outputs [list -to [get_ports {scan_out[*]}]] \
  resets [list -from [get_ports {core_rst_n sys_rst_n}]]]
dict for {name options} $groups {
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "grade timing group $name: no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "grade timing group %s: %.3f ns, %s to %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
