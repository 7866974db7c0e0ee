# Finishing: fill, the final database, netlist and abstract

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl

read_db $flow_dir/eco_shift/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
file mkdir $flow_dir/final

# fill
filler_placement $fill_masters
global_connect
check_placement -verbose

# results on extracted parasitics
extract_corners $flow_dir/final
report_design_area
report_stage final
report_sram_pin_slews final {slow fast}

write_db $flow_dir/final/$design.odb
write_def $flow_dir/final/$design.def

# netlist and abstract for the chip top
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $flow_dir/final/$design.v
write_abstract_lef -bloat_occupied_layers $flow_dir/final/$design.lef
