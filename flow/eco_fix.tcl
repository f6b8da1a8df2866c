# Last slew and hold fixes on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage_corners $build/5_eco.odb
set block [ord::get_db_block]
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

if {$design eq "pbm_port"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15

# Time the routed wires at both corners
extract_routed_parasitics
write_spef $build/eco_fix.spef
read_spef -corner SS $build/eco_fix.spef
read_spef -corner FF $build/eco_fix.spef
propagate_clocks
set_disable_timing -from D -to Q [get_cells scan_lockup_*]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Record the cells before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew with 25% to spare, hold with 10 ps and setup with 10 ps
# The ECO's reroute left 33 pins up to 26 ps over the slew limit and one scan hop 1.6 ps short of hold at
# FF in sign-off (commit 8015609); this extraction reads the same figures. A first pass of this stage
# repaired slew ahead of hold only, and its reroute left two of the new delay cells 14 ps over the slew
# limit and one clock-gate enable 10 ps short of setup (ing_ready, commit d7f332e): slew is repaired again
# after hold, and setup gets a margin for the reroute.
repair_design -slew_margin 25 -cap_margin 5
allow_hold_delay_cells
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
repair_design -slew_margin 25 -cap_margin 5
repair_timing -setup -setup_margin 10 -skip_pin_swap

# Legalize only the new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $changed] cells are new or resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the whole block again
# An incremental global route of only the touched nets left the detailed router without guides for the
# rest, and its first pass reported 485,028 markers at 30%. Every signal wire is taken out and the block
# is routed again from a fresh global route, as in the ECO.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -verbose -allow_congestion -congestion_iterations 50 -congestion_report_file $build/reports/5_fix_congestion.rpt
detailed_route -output_drc $build/reports/5_fix_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers $markers"
save_stage 5_fix
if {$markers > 0} {
  error "$markers routing markers are left"
}
