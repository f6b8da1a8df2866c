# Partition abstract views

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_balance.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)

# Time one corner only
# With several corners loaded, every view would get the slow clock-to-output.
read_db $build/$stage.odb
read_corner_libraries $corner
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {$stage eq "6_final"} {
  extract_routed_parasitics
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name pbm_port_$corner -cell_name pbm_port $build/pbm_port_$corner.lib
puts "wrote $build/pbm_port_$corner.lib"

# Record the clock insertion that the top balances against
report_clock_arrivals $corner
file copy -force $build/reports/clock_arrivals_$corner.txt $build/pbm_port_clock_$corner.txt

# Write the physical view with the slow corner
if {$corner eq "SS"} {
  file copy -force $build/reports/clock_arrivals_$corner.txt $build/pbm_port_clock.txt
  write_abstract_lef -bloat_occupied_layers $build/pbm_port.lef
  puts "wrote $build/pbm_port.lef"
}
