# Repair and detailed placement

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
load_stage $build/3_gpl.odb
set block [ord::get_db_block]

# Fix slew, capacitance and fanout
estimate_parasitics -placement
report_design_area
repair_design

# Repair setup by sizing, Vt swap and buffering
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing and density
estimate_parasitics -placement
write_stage_reports $block 3_place

save_stage 3_place
write_def $build/3_place.def
