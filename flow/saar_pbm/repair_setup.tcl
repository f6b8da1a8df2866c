# Top: setup repair after the clock trees and scan, at the slow corner in the functional mode
#
# With both corners and both modes on the same roots (the flow's SDC), setup repair at the top had not
# finished its first 49 moves on 1,154 endpoints in half an hour, and the top went without it (commit
# d7f332e: -218.4 ps at SS in sign-off, 1,530 endpoints). Setup is the slow corner's, and the shift
# mode's paths have a 10 ns test clock, so this stage loads the slow corner alone and the functional
# constraints that sign-off's func mode reads. On the repair stage's database of commit dc65e6a it took
# 10 minutes at 4 threads, and left one endpoint (-62.5 ps, mrst_n to mc_cmd_valid, whose budgets leave
# 20 ps for the reset's gate) of 685 (-17.5 ns).
# The margin leaves room for what global routing adds to the placement's wire estimate.
# Slew, capacitance and hold are repaired at both corners in the next stage (flow/repair_cts.tcl).

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../reports.tcl
source [file dirname [info script]]/../clock_balance.tcl
set ::env(SDC_FILE) $::env(SETUP_SDC_FILE)
load_stage $build/4_scan.odb
propagate_clocks
set block [ord::get_db_block]
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 -group_path_count 5
save_stage 4_setup
