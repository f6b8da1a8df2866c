# Timing repair on the routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage_corners $build/5_route.odb
set block [ord::get_db_block]

# Time the scan lockups from their clock pin only
# The flow loads both modes on the same roots, and the timer then lent a lockup latch a whole phase of
# its functional clock and reported a crossing miss of about 450 ps that neither sign-off mode has. In
# shift their data arrives before they open, so they lend no time there either.
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

if {$design eq "pbm_port"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15

# Time the routed wires at both corners
# The one extraction model serves both, so one SPEF is read into each corner.
proc read_routed_parasitics {} {
  global build platform
  extract_routed_parasitics
  write_spef $build/eco.spef
  read_spef -corner SS $build/eco.spef
  read_spef -corner FF $build/eco.spef
}
read_routed_parasitics
# Read the constraints again with the clocks propagated, now over the routed wires
# The budgets that count from the mean clock arrival take it when the constraints are read: read before
# the parasitics, the partition's MAC inputs took a pclk insertion of 70 ps where the routed tree has 85,
# and the repair left them 24 ps short of hold.
propagate_clocks
set_disable_timing -from D -to Q [get_cells scan_lockup_*]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Record the cells and the nets before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, hold at both corners, then setup
# A margin of 5% on slew and load keeps the limits met under sign-off's extraction; the hold margin leaves
# room for the few picoseconds that a block loses when timed flat with its top. Design rules are repaired
# again after hold, since the weak delay cells that hold repair inserts left 20 pins over the slew limit.
repair_design -slew_margin 5 -cap_margin 5
allow_hold_delay_cells
# The partition's MAC inputs get 15 ps more for this repair only
# With the common 6 ps, they came out 10.5 ps short after the reroute below and 17.8 ps short in sign-off
# (commit a56b0c8): their first registers hang on the latest pclk leaves, which the reroute moves. A
# margin of 20 ps for every path asked for more than 3,400 buffers and stopped the repair (RSZ-0060).
# The constraints are read again after the reroute, so the budget itself stands as written.
if {$design eq "pbm_port"} {
  set mac_inputs [concat [get_ports {mac_rx_* mac_tx_*} -filter "direction == input"] [get_ports prst_n]]
  set_input_delay {*}[at_mean_arrival pclk] -min [expr {-[pclk_insertion] - 15}] $mac_inputs
  # The egress data inputs and the ring outputs get 10 and 15 ps more
  # They came out 4.8 ps (egr_data, func, FF) and 11.8 ps (rring_out_data, shift, FF) short in sign-off
  # after the reroute (commit 41c76eb).
  set_input_delay {*}[at_mean_arrival mclk] -min -10 [get_ports egr_* -filter "direction == input"]
  set_output_delay {*}[at_mean_arrival test_clk] -min -15 -add_delay [get_ports rring_out_*]
}
repair_timing -hold -hold_margin 6 -max_buffer_percent 10
# Repair slew with 15% to spare after hold repair
# The weak delay cells that hold repair strings left 47 pins over the slew limit after the reroute with
# 5% (commit 41c76eb).
repair_design -slew_margin 15 -cap_margin 5
repair_timing -setup -skip_pin_swap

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
# Rerouting only the touched nets in an incremental global route left the router with guides that
# missed the pins of over a thousand untouched nets, and it crashed. Every signal wire is taken out
# and the block is routed again from a fresh global route.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
# The repair's new buffers left a few gcells over capacity, so the detailed router, whose markers stop the
# stage, is left to clear them.
global_route -verbose -allow_congestion -congestion_iterations 50 -congestion_report_file $build/reports/5_eco_congestion.rpt
detailed_route -output_drc $build/reports/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers $markers"
save_stage 5_eco
if {$markers > 0} {
  error "$markers routing markers are left"
}
