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

# Drive the widest clock leaves with the largest buffer of the tree
# On the routed top of commit 024f253 one register's clock slew was 63.9 ps at TT against 60 (76.8 at
# SS): its leaf (a BUFx8) drives 3 registers over a box 95 um tall. The two leaves of mclk's register
# tree that drive clock gates and delay buffers over 101 and 140 um reached 118 and 154 ps at SS, and the
# gate of port 0's egress words behind one of them came 20 ps later after detailed routing than on this
# estimate (the hold miss of 7.5 ps at FF into those words). A leaf whose sinks spread over more than
# 60 um in either direction gets a BUFx12, the largest buffer that the tree is built from. The swaps come
# before the first estimate of wires: made on the global routes, they left stale parasitics that the
# resizer refused (EST-0104), also after the routes were estimated again. The setup repair's
# legalization places the wider cells.
set clock_leaf_span 60.0
set widened 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx8_ASAP7_75t_L"} continue
  set box [$net getTermBBox]
  set span [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / 1000.0}]
  if {$span > $clock_leaf_span} {
    puts [format "clock leaf %s (%s): sinks over %.1f um, BUFx8 -> BUFx12" [$driver getName] [$net getName] $span]
    replace_cell [get_cells [$driver getName]] BUFx12_ASAP7_75t_L
    incr widened
  }
}
puts "clock leaves widened: $widened"

estimate_parasitics -placement
repair_design
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement

# Lend clock time to the endpoints that repair left, and repair again
# On the RTL of commit 2759e6b the repair left -46.8 ps on 676 endpoints, most of them in the matcher's
# read queue behind mc_cmd_ready, whose registers came out up to 65 ps before the tree's mean.
source [file dirname [info script]]/mclk_balance.tcl
estimate_parasitics -placement
lag_late_registers $block setup 0.0
repair_timing -setup -skip_pin_swap -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 -group_path_count 5
save_stage 4_setup
