# Hand-off views of one corner and mode: parasitics, timing model and constraints. Each runs in
# a session of its own, because a model written with several corners loaded takes the slow
# corner's clock-to-output.

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set ::MODE $::env(MODE)
set views_dir $flow_dir/views
file mkdir $views_dir

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners $corner
read_liberty -corner $corner [dict get $view_libraries $corner]
read_liberty -corner $corner $sram_lib
read_db $flow_dir/final/$design.odb

# parasitics of the corner, extracted once in the main mode's session
set spef $views_dir/${design}_$corner.spef
if {$::MODE eq "fast"} {
  extract_parasitics -ext_model_file $extraction_rules_dir/rules.openrcx.sky130A.[dict get $view_rules $corner].calibre
  write_spef $spef
}
read_spef -corner $corner $spef

# The top drives the block's ports with its own cells, so these constraints name no driving cell.
set ::clock_tree_built 1
read_sdc $views_dir/${design}_no_driver.sdc
if {$corner eq "typ"} {
  write_sdc $views_dir/${design}_mode_$::MODE.sdc
}
if {$::MODE eq "fast"} {
  write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}
