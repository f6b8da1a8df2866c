# Port partition functional clocks

create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name pclk -period 2482.4 [get_ports pclk]
create_clock -name rclk -period 10000 [get_ports rclk]

# Set margins
set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -setup 75 [get_clocks pclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks {mclk pclk rclk}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {mclk pclk rclk}]
}
