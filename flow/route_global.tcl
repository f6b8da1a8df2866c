# Global routing and repair

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage_corners $build/4_repair.odb
propagate_clocks
set block [ord::get_db_block]

# Time the scan lockups from their clock pin only
# The flow loads both modes on the same roots, and the timer then lent a lockup latch a whole phase of
# its functional clock and reported a crossing miss of about 450 ps that neither sign-off mode has. In
# shift their data arrives before they open, so they lend no time there either.
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

# Route signals up to M5 in the partition and M7 at the top
# M1 carries the cell pins and rails only.
if {$design eq "pbm_port"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
# Keep some of each layer back for the detailed router
# A quarter, and even a fifth, overflowed the partition's west edge, where a MAC pin sits on every
# third M4 track.
set_global_routing_layer_adjustment M2-$top_layer 0.15
# Hold back more of M2 and M3 at the top
# With 15% on every layer the top's global route used M2 28%, M3 53%, M4 27% and M6 12% of their
# tracks, and the detailed router then left 13,936 markers, 81% of them on M2 and M3 in the densest
# logic (commit 41c76eb): pin access takes much of those two layers there, which the global router
# does not count. Holding back 40% of M2 and 30% of M3 moves the longer wires up.
if {$design eq "saar_pbm"} {
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
}

pin_access
# The top leaves its last few overflows to the detailed router
# Its global route came down from 119,076 overflows to 240 in five rounds of rip-up, and then took two
# minutes a round, 16 rounds in, to go on; 240 gcells one track over are the detailed router's to clear.
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set congestion_options {-allow_congestion -congestion_iterations 5}
} else {
  set congestion_options {-congestion_iterations 50}
}
global_route -verbose {*}$congestion_options -congestion_report_file $build/reports/5_grt_congestion.rpt

# Repair slew and capacitance on the routed lengths
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion_options 0 end-2] -congestion_report_file $build/reports/5_grt_congestion_design.rpt

# Leave timing repair to the placed stage and the routed database
# An incremental route after hold repair here overflowed the partition (GRT-0232), while timing at the
# repair stage had closed.
check_placement -verbose

# Report timing and density
estimate_parasitics -global_routing
report_clock_arrivals SS
report_clock_arrivals FF
write_stage_reports $block 5_grt
save_stage 5_grt
