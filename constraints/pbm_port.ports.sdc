# Port partition functional budgets

source /opt/signoff/sdc.tcl

# MAC streams and the MAC-side reset
set outside [at_mean_arrival pclk]
set mac_inputs [get_ports {mac_rx_* mac_tx_*} -filter "direction == input"]
set mac_outputs [get_ports {mac_rx_* mac_tx_*} -filter "direction == output"]
set_input_delay {*}$outside -max 1100 [concat $mac_inputs [get_ports prst_n]]
# The MAC inputs' hold counts from the pclk pin
# The top sees this partition through its timing model, and has no pclk register of its own, so its
# budgets count from pclk at the pin: a MAC input may change right after the edge reaches the pin. Here
# the minimum delay takes the mean insertion off again, so that the hold repair inside the partition
# covers the whole insertion and the model asks the top for none. With one corner loaded (sign-off) that
# corner's insertion is taken; with both (the flow) the fast corner's, where hold binds.
proc pclk_insertion {} {
    if {[catch {mean_clock_arrival pclk} insertion]} {
        set insertion [mean_clock_arrival pclk FF]
    }
    return $insertion
}
set_input_delay {*}$outside -min [expr {-[pclk_insertion]}] [concat $mac_inputs [get_ports prst_n]]
set_output_delay {*}$outside -max 1100 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Top-side interfaces and the memory-side reset
set outside [at_mean_arrival mclk]
set top_inputs [get_ports {ing_* enq_* rel_* head_* egr_* qram_*} -filter "direction == input"]
set top_outputs [get_ports {ing_* enq_* rel_* head_* egr_* qram_*} -filter "direction == output"]
set_input_delay {*}$outside -max 500 [concat $top_inputs [get_ports mrst_n]]
set_input_delay {*}$outside -min 0 [concat $top_inputs [get_ports mrst_n]]
set_output_delay {*}$outside -max 500 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
# The ingress handshake leaves the partition early
# At the top, ing_valid, ing_first and ing_last feed the gather buffers' write decode and their clock
# gates' enables, and the partition's half cycle left that decode 219 ps short at the top's global
# route (commit 17aed3d); ing_valid came 140 ps after ing_data in the partition's timing view, since it
# also feeds the partition's own logic. They leave the partition within 350 ps.
set_output_delay {*}$outside -max 650 [get_ports {ing_valid ing_first ing_last}]

# Scan ports, idle in this mode
# Time them on mclk with the top-side budget, so that a stitched chain leaves no port unconstrained.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
# scan_out leaves within 350 ps, so that the top's wire to its own scan_out port fits in the top's
# budget of that port: with 500 ps here the top missed it by 74 ps (sign-off run on commit 742595a).
set_output_delay {*}$outside -max 650 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Register ring and its reset
set outside [at_mean_arrival rclk]
set ring_inputs [get_ports {rring_in_* rrst_n}]
set_input_delay {*}$outside -max 4000 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4000 [get_ports rring_out_*]
set_output_delay {*}$outside -min 0 [get_ports rring_out_*]

# Bound the MAC-side crossings
# The clocks are asynchronous. Gray pointers, FIFO words and reset flags cross through two-flop
# synchronizers, so the path only needs a bound that keeps pointer skew under one mclk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks mclk] 800
# Hold has no meaning between asynchronous clocks, and the setup bound above stays in force.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks mclk]
# Egress FIFO pointers and flags cross into pclk through two-flop synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks pclk] 800
# Hold has no meaning between asynchronous clocks, and the setup bound above stays in force.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks pclk]

# Bound the ring crossings
# The ring's req/ack handshake crosses through two-flop synchronizers, and its held address and data are read under it.
set_max_delay -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk] 800
# Hold has no meaning between asynchronous clocks, and the setup bound above stays in force.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
# The register read data is held until the ack crosses back into rclk.
set_max_delay -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk] 800
# Hold has no meaning between asynchronous clocks, and the setup bound above stays in force.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]
