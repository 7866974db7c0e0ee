# Power grid: core ring, met1 rails, met4 and met5 straps, met5 over the SRAMs

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/floorplan/$design.odb

# supplies
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# standard cell grid
define_pdn_grid -name core_grid -voltage_domains Core -pins met5
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_spacing
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAMs
# Their supply pins are met4 stripes along the two short sides. The core grid's met5 straps
# run across every macro and drop vias onto both of them.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $flow_dir/pdn/$design.odb
write_def $flow_dir/pdn/$design.def
