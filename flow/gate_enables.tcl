# Setup and hold of the clock gates' enables on a routed database, for one mode and one corner

source flow/settings.tcl
set ::MODE $::env(MODE)
set ::GRADE $::env(GRADE)

read_liberty $::env(TIMING_LIB)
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
  set paths [find_timing_paths -path_delay $check -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "gate enables $check: no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "gate enables %s: %.3f ns, %s to %s" $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
