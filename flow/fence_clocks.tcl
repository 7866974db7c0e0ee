# Clock arrival at ss of each read-side fence's registers against its macro's clk1, fast mode

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_db $flow_dir/final/$design.odb
read_spef $flow_dir/final/${design}_slow.spef
set ::MODE fast
set ::GRADE 90
set ::clock_tree_built 1
read_sdc $sdc_file

set arrivals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![string match read_* [$group getName]] || ![[$inst getMaster] isSequential]} continue
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin ne ""} {
    dict lappend arrivals [$group getName] [get_property $pin arrival_max_rise]
  }
}
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set name [get_full_name $sram]
  set fence [read_fence_name [regsub {\.memory\.macro$} $name {}]]
  set clk1 [get_property [get_pins $name/clk1] arrival_max_rise]
  set list [dict get $arrivals $fence]
  puts [format "fence clocks %s: %d registers, %+.3f to %+.3f ns from clk1 at %.3f ns" $name [llength $list] \
    [expr {[tcl::mathfunc::min {*}$list] - $clk1}] [expr {[tcl::mathfunc::max {*}$list] - $clk1}] $clk1]
}
