# Endpoints over budget on a routed database, for one mode, grade and corner

source flow/settings.tcl
source flow/worst_path.tcl
set database $::env(TIMING_DB)
set spef $::env(TIMING_SPEF)
set corner_lib [dict get $view_libraries [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]]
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
# bank stages, found by register name: the A-stage registers' paths to the macro and to stage R,
# stage M into the write registers, the W-stage registers to the write port and to the write
# stream's consumers, and the read-back to the window dump
proc register_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
  }
  return $pins
}
set bank {\.bank_(tgt|ref)\.}
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
dict set groups bank_a_stage [list -from [register_pins "${bank}a_" CLK]]
dict set groups bank_m_stage [list -to [register_pins "${bank}wr_" D]]
dict set groups bank_write_port [list -from [register_pins "${bank}wr_" CLK] -to $sram_inputs]
dict set groups bank_write_stream [list -from [register_pins "${bank}wr_" CLK] -to [register_pins {^u_fit_path\.} D]]
dict set groups bank_read_back [list -from [register_pins "${bank}read_data" CLK] \
  -to [register_pins {^u_slot_pipeline\.dump\.} D]]
dict for {name options} $groups {
  report_worst_path "grade timing group $name" max $options
}

# half-cycle read of each macro, from the falling clock edge through its data-out pins
proc report_reads {label} {
  foreach sram $::sram_cells {
    set name [get_full_name $sram]
    set paths [find_timing_paths -path_delay max -through [get_pins $name/dout1*] -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "grade timing read $label $name: no path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "grade timing read %s %s: %.3f ns to %s" $label $name [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
report_reads liberty

# The macro's view gives 0.38 to 0.53 ns from the falling clock edge to data out, against the
# 3.0 ns of its simulation model. With SRAM_READ_NS set, every data-out arc takes that delay,
# as an estimate of the margin left on the half-cycle read.
if {[info exists ::env(SRAM_READ_NS)]} {
  foreach sram $sram_cells {
    set name [get_full_name $sram]
    set_assigned_delay -cell -max -from [get_pins $name/clk1] -to [get_pins $name/dout1*] $::env(SRAM_READ_NS)
  }
  report_reads "estimate_$::env(SRAM_READ_NS)ns"
}
