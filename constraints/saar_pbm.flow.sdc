# Top level, physical flow

# Find the shared pieces beside this file, or where the flow points
set constraints_dir [file dirname [info script]]
if {[info exists ::env(PBM_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(PBM_CONSTRAINTS_DIR)
}

# Load both modes at once
# scan_en stays free, and test_clk rides on the same roots, so that repair sees the shift paths
# (scan inputs and the crossings between unbalanced trees) beside the functional ones.
source $constraints_dir/saar_pbm.clocks.sdc
source $constraints_dir/saar_pbm.test_clock.sdc

# test_clk and the functional clocks are modes of the same roots and never run together.
set_clock_groups -physically_exclusive -group test_clk -group {mclk pclk0 pclk1 pclk2 pclk3 rclk}

source $constraints_dir/electrical.sdc
source $constraints_dir/saar_pbm.memories.sdc
source $constraints_dir/saar_pbm.ports.sdc
source $constraints_dir/saar_pbm.test_ports.sdc

# scan_en is held by case analysis in both sign-off modes (0 in func, 1 in shift), so it never
# switches at speed. The flow leaves it free only so that both the D and the SI arc of every scan
# flop are timed and repaired. Its own fan-out gets one test clock period from the port, which
# its shift-mode input delay already spends 4 ns of, instead of an mclk cycle.
set_max_delay 10000 -from [get_ports scan_en]

# The hand-over from each top chain into its partition's chain is not timed in mclk
# Each chain leaves the top's last mclk piece through a lockup latch, which opens on the falling edge, and
# an AND with scan_en into the partition's scan_in, which reaches only the SI input of the partition's
# first scan flop. In func scan_en at 0 holds scan_in at 0, so sign-off finds no such path; the flow leaves
# scan_en free, and would otherwise hold the half cycle that the lockup leaves to the partition's full
# scan_in budget. The project's scan check traces each link in the final netlists, and shift times them
# on test_clk.
set_false_path -from [get_clocks mclk] -to [get_pins {u_port*/scan_in*}]

# The scan flops' functional input is not timed in the test clock
# Sign-off has a functional mode, which times the D input in the functional clocks, and a shift mode,
# which holds scan_en at 1 by case analysis. With SE at 1 the scan flop passes SI and ignores D (the
# cell's function), so the D input under test_clk is a capture path that neither mode has. Timed here, it
# asked for hold buffers across the unbalanced roots (up to 334 ps at the top) that no mode needs. The
# scan shift simulation of the final netlists flushes every chain with scan_en held at 1.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    set_false_path -from [get_clocks test_clk] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# Shift-mode hold at the MAC outputs is left to sign-off
# In shift every output counts from the mean test-clock arrival at the top's registers, which the mclk tree
# sets at about 600 ps (slow corner), while the partitions' pclk registers launch about 400 ps earlier.
# Holding each of the 1,200 MAC outputs that long takes a dozen buffers an output at the partitions' west
# edge, where the die has no rows left; the flow would only fail to place them. Sign-off still times these outputs in shift, and their misses stay listed.
set_false_path -hold -from [get_clocks test_clk] -to [get_ports {mac*_tx_* mac*_rx_tready} -filter "direction == output"]
