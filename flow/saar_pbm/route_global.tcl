# Top global routing, with hold repair on the global route's wires
#
# The shared stage routes globally, repairs slew and writes 5_grt. The top's hold, repaired at its repair
# stage to +2.4 ps at FF on the placement estimate, read -27.6 ps on the global route and -33.7 ps in
# sign-off (224 endpoints, scan hops between the top's registers; commit 3eb3a46): the routed clock
# wires skew the top's registers further than the estimate. Hold is repaired here again, on the global
# route's wires, with a margin for the 6 ps that detailed routing took off in that run; the cells that
# this adds are legalized and their nets routed globally again.

source [file dirname [info script]]/../route_global.tcl

set grt_hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN)] ? $::env(GRT_HOLD_MARGIN) : 8}]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
allow_hold_delay_cells
repair_timing -hold -hold_margin $grt_hold_margin -max_buffer_percent 5
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_grt_congestion_hold.rpt
check_placement -verbose

# Report timing and density again, and write the stage over the shared stage's database
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_arrivals SS
report_clock_arrivals FF
write_stage_reports $block 5_grt
save_stage 5_grt
