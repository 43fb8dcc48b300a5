# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $grid_metal5_width \
  -pitch $grid_metal5_pitch -offset $grid_metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_top_width \
  -pitch $grid_top_pitch -offset $grid_top_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid over the SRAMs' Metal4 supply pins
set macro_cells {}
foreach macro [macro_instances] {
  lappend macro_cells [[$macro getMaster] getName]
}
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells [lsort -unique $macro_cells] -orient {R0 MX} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $grid_macro_width \
  -pitch $grid_macro_pitch -offset $grid_macro_offset -starts_with POWER
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
