# Top level, scan shift mode

# Find the shared pieces beside this file, or where the flow points
set constraints_dir [file dirname [info script]]
if {[info exists ::env(PBM_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(PBM_CONSTRAINTS_DIR)
}

source $constraints_dir/saar_pbm.test_clock.sdc

# Hold every chain in shift
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/electrical.sdc
source $constraints_dir/saar_pbm.memories.sdc
source $constraints_dir/saar_pbm.test_ports.sdc

# No scan flop captures its D input in shift
# With scan_en at 1 every scan flop passes SI and ignores D (SDFH's function), and the project's scan check
# traces every SE pin to the scan_en port and flushes each chain of the final netlists with scan_en at 1.
# The cell's setup and hold checks on D carry no condition on SE, so without this the timer holds the
# functional paths into D to test_clk across trees that were never balanced against each other.
# A netlist from before the scan swap has no scan flop, and no such path.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops] > 0} {
    set_false_path -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}
