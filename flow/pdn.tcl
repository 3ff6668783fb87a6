source flow/open.tcl
read_db $out/scan.odb

# supply nets, macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
check_supplies
set_voltage_domain -power VDD -ground VSS

# core grid: rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# The macros' supply pins run upright on Metal4, so Metal5 straps cross them
# and reach the TopMetal1 straps above.
define_pdn_grid -name macros -macro -cells $macro_cells -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $supply_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
