# Partition abstract views

source [file dirname [info script]]/common.tcl
set corner $::env(CORNER)

# Time one corner only
# With several corners loaded, every view would get the slow clock-to-output.
read_db $build/3_place.odb
read_corner_libraries $corner
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pbm_port_$corner -cell_name pbm_port $build/pbm_port_$corner.lib
puts "wrote $build/pbm_port_$corner.lib"

# Write the physical view with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/pbm_port.lef
  puts "wrote $build/pbm_port.lef"
}
