# Placement: global, scan chains, repair, detailed

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl

read_db $flow_dir/pdn/$design.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement, timed at both corners
global_placement -timing_driven -density $place_density

# scan chains by location
scan_stitch $scan_chains

# repair and legalization
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# results at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $flow_dir/place/$design.odb
write_def $flow_dir/place/$design.def
