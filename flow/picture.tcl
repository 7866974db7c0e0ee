# Layout picture for the README, from the final DEF

source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $flow_dir/final/$design.def

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/images/layout.png"}]

save_image -resolution 5.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
