# Read back one mode's hand-off constraints on the hand-off netlist

source flow/settings.tcl

set views_dir $flow_dir/views
set sdc $views_dir/${design}_$::env(VIEW_SDC).sdc

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $view_libraries typ]
read_liberty $sram_lib
read_verilog $views_dir/$design.v
link_design $design

puts "views: reading $sdc"
read_sdc $sdc
puts "views: read $sdc, [llength [all_clocks]] clocks"
