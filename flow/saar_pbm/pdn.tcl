# Top power grid

source [file dirname [info script]]/../common.tcl
open_stage $build/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the cell grid and the mesh up to M9
# Rails and M3/M5 straps match the partition. M6 and M7 straps spread the current under a wide M8/M9 mesh,
# whose M9 straps sit under the bumps (50 um apart for each net). The top's supply pins are the M9 straps.
# Both nets' bumps stand in rows at y = 25 + 50k um. M8 runs in VSS/VDD pairs, 1 um apart, under each row
# and halfway between rows, so that the M8/M9 vias of each rail sit under its bump (the offset counts from
# the core's edge at y = 2.16 um). With M8 between the rows instead, each bump reached its vias over 15 to
# 40 um of M9 (0.25 ohm/um), and that was most of the drop. The first VSS strap stands 2.5 um inside the
# core's west edge, so that each rail's outer strap is within 30 um of the core's edge.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.342 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.312 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.352 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.736 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 21.54
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the cuts: the default arrays break the via spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each SRAM's M4 supply pins to the M5 straps over it
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32 fakeram_256x128} \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.312 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join each partition's M5 supply pins to the M6 straps over it
define_pdn_grid -name partition -macro -cells pbm_port -grid_over_boundary
add_pdn_connect -grid partition -layers {M5 M6}

pdngen

# Check both nets
check_supply_connections [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
