# Top functional clocks

create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name pclk0 -period 2482.4 [get_ports pclk0]
create_clock -name pclk1 -period 2482.4 [get_ports pclk1]
create_clock -name pclk2 -period 2482.4 [get_ports pclk2]
create_clock -name pclk3 -period 2482.4 [get_ports pclk3]
create_clock -name rclk -period 10000 [get_ports rclk]

# Set margins
set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -setup 75 [get_clocks {pclk0 pclk1 pclk2 pclk3}]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 10 [get_clocks {mclk pclk0 pclk1 pclk2 pclk3 rclk}]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {mclk pclk0 pclk1 pclk2 pclk3 rclk}]
}
