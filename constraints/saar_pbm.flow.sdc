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
