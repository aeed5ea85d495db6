# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the mesh off the notch's inner edges while the grid is built
# The router's checker takes the notch for a wide obstruction, which M8 and M9 must clear by
# 1 um, and pdngen trims straps at an obstruction's edge. The keep-outs go once the grid stands.
set keepouts {}
foreach name {M8 M9} {
  set layer [$tech findLayer $name]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {round(($inner_x - $mesh_notch_clearance) * $dbu)}] [expr {round($inner_y * $dbu)}] \
    [expr {round($inner_x * $dbu)}] [expr {round($die_height * $dbu)}]]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {round($inner_x * $dbu)}] [expr {round(($inner_y - $mesh_notch_clearance) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($inner_y * $dbu)}]]
}

# Core grid, M1 and M2 rails to the M9 mesh under the bumps
# Cut pitches on the M6-M7 and M8-M9 vias keep the cuts at the spacing that the rule deck wants,
# which pdngen's default arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Bank grid, M5 straps over the banks' M4 supply pins
define_pdn_grid -name banks -macro -cells $macro_master -grid_over_pg_pins -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width $bank_strap_width -spacing $bank_strap_spacing \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
