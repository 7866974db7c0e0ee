# Timing model of one corner and one mode, and the mode's constraints

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set ::MODE $::env(MODE)
set views_dir $flow_dir/views
set cell_lib [dict get $view_libraries $corner]
set corner_name [string map {sky130_fd_sc_hd__ {}} [file rootname [file tail $cell_lib]]]

define_corners $corner
read_liberty -corner $corner $cell_lib
read_liberty -corner $corner $sram_lib
read_db $flow_dir/final/$design.odb
read_spef -corner $corner $views_dir/${design}_$corner.spef

# The top drives the ports with its own cells, and a driving cell here would be counted into
# every arc of the model, so these constraints name none.
set ::clock_tree_built 1
read_sdc $flow_dir/views_work/${design}_no_driver.sdc

# The 75 MHz grade's session writes only its constraints, since the timing models do not depend
# on the period.
if {$::GRADE == 90} {
  write_timing_model -corner $corner -library_name ${design}_${::MODE}_$corner_name \
    $views_dir/${design}_${::MODE}_$corner_name.lib
  if {$corner eq "typ"} {
    write_sdc $views_dir/${design}_$::MODE.sdc
  }
} elseif {$corner eq "typ"} {
  write_sdc $views_dir/${design}_${::MODE}_75mhz.sdc
}
