# Setup and hold of the clock gates' enables on a routed database, for one mode and one corner

source flow/settings.tcl
source flow/worst_path.tcl
set ::MODE $::env(MODE)
set ::GRADE $::env(GRADE)

read_liberty [dict get $view_libraries $::env(TIMING_CORNER)]
read_liberty $sram_lib
read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

# every enable and test enable pin of the kit's gate cells
set gates [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"]
set pins [get_pins -of_objects $gates -filter "name == GATE || name == SCE"]
puts [format "gate enables: mode %s grade %s, %d gates, %d pins" $::MODE $::GRADE [llength $gates] [llength $pins]]
foreach check {max min} {
  report_worst_path "gate enables $check" $check [list -to $pins]
}
