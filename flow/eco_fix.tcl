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

# Repair slew once more on the global route's wires, after legalization
# Legalization moved delay cells of the MAC input hold chains up to 11 um from their neighbours where
# the rows by the input pins are full, and the routed chains then read up to 424 ps of slew in the
# sign-off run of commit 7870def (limit 320 ps), after this stage's repairs had met it on the old wires.
# Slew is read again on the new global route; cells that this changes are legalized and the block is
# routed globally again. This left two hops of 13.6 um at 352 and 348 ps once routed (commit 3eb3a46):
# their routed slew was 1.47 times or more the global route's estimate. A version that held the estimate
# to 200 ps and repeated the repair, legalization and global route up to four rounds (182, 19, 19 and 8
# cells) left one router marker that the router had not cleared after 49 rounds, and was stopped.
estimate_parasitics -global_routing
report_check_types -max_slew -violators
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin 25 -cap_margin 5
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $changed] cells are new or resized after the global route"
if {[llength $changed] > 0} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -verbose -allow_congestion -congestion_iterations 50 -congestion_report_file $build/reports/5_fix_congestion.rpt
  estimate_parasitics -global_routing
  report_check_types -max_slew -violators
} else {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
detailed_route -output_drc $build/reports/5_fix_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers $markers"
# Extraction drops the router's patches, so the database is written first: a run that saved it after
# the extraction below lost every patch, and sign-off's routing check found 12,555 spacing and minimum-
# area misses (commit a9e3ea9).
save_stage 5_fix

# Report slew and slack on the routed wires
extract_routed_parasitics
write_spef $build/eco_fix_routed.spef
read_spef -corner SS $build/eco_fix_routed.spef
read_spef -corner FF $build/eco_fix_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
if {$markers > 0} {
  error "$markers routing markers are left"
}
