# Port partition test clock

# Drive every root from the one test clock. The roots keep their own trees and are never balanced.
create_clock -name test_clk -period 10000 -add [get_ports {mclk pclk rclk}]

# Set margins
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks test_clk]
}
