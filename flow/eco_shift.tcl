# Hold repair in shift mode on the ECO result, then incremental routing

source flow/settings.tcl
source flow/libraries.tcl
source flow/report.tcl
source flow/eco_route.tcl

# In shift mode scan_clk clocks the sys and core registers through their own trees, so the
# crossings that the functional modes leave without a hold check get one. The SDC is read once
# in its own session because constraints read later add to those already loaded.
set ::MODE shift
read_db $flow_dir/eco/$design.odb
set ::clock_tree_built 1
read_sdc $sdc_file
routed_session_settings $flow_dir/eco_shift

# parasitics as extracted after the ECO
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/eco/${design}_$corner.spef
}
report_stage eco_shift_start

# repair
set routed [placed_cells]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
# The hold buffers' nets get slew and load repair: a clkbuf_1 placed beside its driver had ended
# at 83 fF and 1.53 ns at sign-off.
repair_slew_and_load
legalize_new_cells $routed
check_placement -verbose
global_connect

# incremental routing
route_changed_nets $routed $flow_dir/eco_shift

extract_corners $flow_dir/eco_shift
report_stage eco_shift

write_db $flow_dir/eco_shift/$design.odb
write_def $flow_dir/eco_shift/$design.def
