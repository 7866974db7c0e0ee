# Metal-only ECO, last part: the routed DEF becomes the final database, with its parasitics,
# netlist and abstract

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl

set stage_dir $flow_dir/final
file mkdir $stage_dir

read_def $flow_dir/eco_spares/${design}_routed.def
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl

check_placement -verbose
check_antennas -report_file $stage_dir/antenna.rpt

extract_corners $stage_dir
report_design_area
report_stage final
report_sram_pin_slews final {slow fast}

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $stage_dir/$design.v
write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
