# Clock tree synthesis

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage_corners $build/3_place.odb
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, M5 has 19, so the stock estimate overbuilds the tree.
set_wire_rc -clock -layer M5

# Take the SRAMs and partitions off the register tree
# They are hung on it again after synthesis at the arrival that the plan gives them.
set held_pins [hold_macro_clock_pins $block mclk]

# Build the functional trees
# test_clk rides on the same roots, which the tree builder refuses, so it comes back with the constraints.
delete_clock [get_clocks test_clk]

# Large buffers keep the insertion short across the top's 380 um.
# The platform's dummy-load inverter has no layout, so no dummy loads are added.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L
detailed_placement

# Time the tree as built
propagate_clocks
estimate_parasitics -placement
report_clock_arrivals SS

# Balance the mclk sinks of both levels
if {$design eq "saar_pbm"} {
  source [file dirname [info script]]/saar_pbm/mclk_balance.tcl
  balance_top_mclk $block $held_pins
  detailed_placement
  estimate_parasitics -placement
  report_clock_arrivals SS
}

# Report the trees
# Timing repair follows the scan stitching, which orders the chains by clock leaf.
report_clock_arrivals FF
save_stage 4_cts
