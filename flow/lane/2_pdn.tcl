source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under every row, M5 and M6 straps over the core, and the M6 straps
# as the lane's supply pins, where the top's via stacks land.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid lane -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid lane -layer M5 -width $PDN_M5_WIDTH -spacing $PDN_M5_SPACING \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid lane -layer M6 -width $PDN_M6_WIDTH -spacing $PDN_M6_SPACING \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
