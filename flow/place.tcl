# Placement: global, scan chains, electrical repair, detailed

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan.tcl
source flow/report.tcl

read_db $flow_dir/pdn/$design.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement, timed at both corners
# Nets are weighted by slack, but the placer keeps none of its own buffering and sizing, which
# grew the netlist by a fifth on this sparse die.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# scan chains by location
file mkdir $flow_dir/place
scan_stitch $scan_chains $flow_dir/place/scan_chains.txt

# slew, load and fanout limits
estimate_parasitics -placement
repair_design

# setup repair at the placed target
# The margin below zero aims the repair at the placed target rather than at zero slack, since
# the repair after the tree closes the rest.
repair_timing -setup -setup_margin $placed_setup_margin -skip_last_gasp

# legalization
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# results at the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage place

write_db $flow_dir/place/$design.odb
write_def $flow_dir/place/$design.def
