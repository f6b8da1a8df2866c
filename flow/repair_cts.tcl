# Timing repair after the clock trees and scan

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
# The top repairs setup in a stage of its own first (flow/saar_pbm/repair_setup.tcl) and starts from it.
set source_stage [expr {[info exists ::env(REPAIR_SOURCE)] ? $::env(REPAIR_SOURCE) : "4_scan"}]
load_stage_corners $build/$source_stage.odb
propagate_clocks
set block [ord::get_db_block]

# Time the scan lockups from their clock pin only
# The flow loads both modes on the same roots, and the timer then lent a lockup latch a whole phase of
# its functional clock and reported a crossing miss of about 450 ps that neither sign-off mode has. In
# shift their data arrives before they open, so they lend no time there either.
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

# Fix slew, capacitance and fanout of the new nets
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner, then hold at both
# A level may repair setup in a stage of its own: at the top, setup repair with both corners and both
# modes loaded had not finished its first 49 moves on 1,154 endpoints in half an hour.
# The hold margin is the level's own (5 ps unless the level names one).
estimate_parasitics -placement
if {![info exists ::env(SKIP_SETUP_REPAIR)] || !$::env(SKIP_SETUP_REPAIR)} {
  repair_timing -setup -skip_pin_swap
}
allow_hold_delay_cells
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and density
estimate_parasitics -placement
report_clock_arrivals SS
report_clock_arrivals FF
write_stage_reports $block 4_repair
save_stage 4_repair
