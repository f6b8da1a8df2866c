# Port partition, functional mode

# Find the shared pieces beside this file, or where the flow points
set constraints_dir [file dirname [info script]]
if {[info exists ::env(PBM_CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(PBM_CONSTRAINTS_DIR)
}

source $constraints_dir/pbm_port.clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/electrical.sdc
source $constraints_dir/pbm_port.ports.sdc
