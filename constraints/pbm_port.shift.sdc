# Port partition, scan shift mode

# Find the shared pieces beside this file, or where the flow points
set constraints_dir [file dirname [info script]]
if {[info exists ::env(PBM_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(PBM_CONSTRAINTS_DIR)
}

source $constraints_dir/pbm_port.test_clock.sdc

# Hold every chain in shift
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/electrical.sdc
source $constraints_dir/pbm_port.test_ports.sdc
