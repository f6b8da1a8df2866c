# Port partition power grid

source [file dirname [info script]]/../common.tcl
open_stage $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M3 and M5
# Both strap layers run north to south, so each joins the M2 rails on its own.
# The M5 straps are the partition's supply pins, where the top's grid lands.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.342 -pitch 10.8 -offset 2.7 -snap_to_grid
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.312 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
pdngen -failed_via_report $build/reports/pdn_vias.rpt

# Check both nets
check_supply_connections [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
