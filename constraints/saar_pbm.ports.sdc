# Top functional budgets

source /opt/signoff/sdc.tcl

# MAC streams and MAC-side resets
# prstN_n comes from the MAC's side of the chip, so it gets the stream's budget.
foreach port {0 1 2 3} {
    set outside [at_mean_arrival pclk$port]
    set mac_inputs [get_ports "mac${port}_*" -filter "direction == input"]
    set mac_outputs [get_ports "mac${port}_*" -filter "direction == output"]
    set_input_delay {*}$outside -max 1100 [concat $mac_inputs [get_ports prst${port}_n]]
    set_input_delay {*}$outside -min 0 [concat $mac_inputs [get_ports prst${port}_n]]
    set_output_delay {*}$outside -max 1100 $mac_outputs
    set_output_delay {*}$outside -min 0 $mac_outputs
}

# Memory controller and the memory-side reset
# The controller shares mrst_n, so the reset gets the controller's input budget.
set outside [at_mean_arrival mclk]
set controller_inputs [get_ports mc_* -filter "direction == input"]
set controller_outputs [get_ports mc_* -filter "direction == output"]
set_input_delay {*}$outside -max 450 [concat $controller_inputs [get_ports mrst_n]]
set_input_delay {*}$outside -min 0 [concat $controller_inputs [get_ports mrst_n]]
set_output_delay {*}$outside -max 500 $controller_outputs
set_output_delay {*}$outside -min 0 $controller_outputs

# Neighbour's stream bus
set_input_delay {*}$outside -max 400 [get_ports sbus_in_*]
set_input_delay {*}$outside -min 0 [get_ports sbus_in_*]
set_output_delay {*}$outside -max 400 [get_ports sbus_out_*]
set_output_delay {*}$outside -min 0 [get_ports sbus_out_*]

# Scan ports, idle in this mode
# Time them on mclk with half a cycle each side, so that a stitched chain leaves no port unconstrained.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Register ring and its reset
set outside [at_mean_arrival rclk]
set ring_inputs [get_ports {rring_in_* rrst_n}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 [get_ports rring_out_*]
set_output_delay {*}$outside -min 0 [get_ports rring_out_*]

# Bound the ring crossings
# The clocks are asynchronous. The ring node's req/ack handshake crosses through two-flop
# synchronizers, and its held address and data are read under it.
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk] 800
# Hold has no meaning between asynchronous clocks, and the setup bound above stays in force.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
# The register read data is held until the ack crosses back into rclk.
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk] 800
# Hold has no meaning between asynchronous clocks, and the setup bound above stays in force.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
