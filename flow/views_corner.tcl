# Parasitics and delays of one corner for the hand-off views

source flow/settings.tcl
source flow/report.tcl

set corner $::env(VIEW_CORNER)
set views_dir $flow_dir/views
set cell_lib [dict get $view_libraries $corner]
set corner_name [string map {sky130_fd_sc_hd__ {}} [file rootname [file tail $cell_lib]]]

define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib
read_db $flow_dir/final/$design.odb

# parasitics
set_via_resistance
extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.[dict get $view_rules $corner].calibre
write_spef $views_dir/${design}_$corner.spef
read_spef -corner $corner $views_dir/${design}_$corner.spef

# The delays for simulation come from the fast mode, which times every functional path, with the
# block's own driving cell on the inputs. Arcs that timing leaves out, such as those of resets
# and of pins that the mode holds constant, are filled in as well.
set ::MODE fast
set ::clock_tree_built 1
read_sdc $sdc_file
write_sdf -corner $corner -compute_unused_arcs $views_dir/${design}_$corner_name.sdf
report_sram_pin_slews views [list $corner]
