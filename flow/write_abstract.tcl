# Partition abstract views

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_balance.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
# Views go beside the stages unless a folder of their own is named
set views $build
if {[info exists ::env(ABSTRACT_DIR)]} {
  set views $::env(ABSTRACT_DIR)
  file mkdir $views
}

# Block every routing layer of the partition in a view written before routing
# Before routing only the cell and supply layers are occupied, so the view would leave M2 to M5 open over
# the partition. Its routing will fill M1 to M5, as the routed view's obstructions show, so the view
# blocks those layers over the whole outline, as the routed one does.
proc block_routing_layers {lef} {
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions]} {
    error "$lef has no obstruction section"
  }
  set layers {}
  foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $obstructions] {
    lappend layers $layer
  }
  if {![regexp {RECT\s+(0 0 \S+ \S+) ;} $obstructions -> outline]} {
    error "$lef has no obstruction over the whole outline"
  }
  foreach layer {M1 M2 M3 M4 M5} {
    if {[lsearch -exact $layers $layer] < 0} {
      lappend layers $layer
    }
  }
  set blocked ""
  foreach layer $layers {
    append blocked "    LAYER $layer ;\n     RECT  $outline ;\n"
  }
  set text [string map [list "\n  OBS\n$obstructions\n  END\n" "\n  OBS\n[string trimright $blocked \n]\n  END\n"] $text]
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
}

# Time one corner only
# With several corners loaded, every view would get the slow clock-to-output.
read_db $build/$stage.odb
read_corner_libraries $corner
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
# Extraction fills the extractor's own store, and the timer reads the wires only from a SPEF: without
# read_spef the views of the routed partition were written with pin loads alone (33,612 drivers
# unannotated), an mclk insertion of 160.3 ps against the 227.7 ps that sign-off measured, and
# clock-to-output arcs that far short, so the top balanced the partitions' registers 70 to 90 ps late
# (commit d7f332e, checks/clock_tree.tcl).
if {$stage in {5_route 5_eco 6_final}} {
  extract_routed_parasitics
  write_spef $views/pbm_port_$corner.spef
  read_spef $views/pbm_port_$corner.spef
  report_parasitic_annotation
} else {
  estimate_clock_wires
  estimate_parasitics -placement
}

write_timing_model -library_name pbm_port_$corner -cell_name pbm_port $views/pbm_port_$corner.lib
puts "wrote $views/pbm_port_$corner.lib"

# Record the clock insertion that the top balances against
report_clock_arrivals $corner
file copy -force $build/reports/clock_arrivals_$corner.txt $views/pbm_port_clock_$corner.txt

# Write the physical view with the slow corner
if {$corner eq "SS"} {
  file copy -force $build/reports/clock_arrivals_$corner.txt $views/pbm_port_clock.txt
  write_abstract_lef -bloat_occupied_layers $views/pbm_port.lef
  if {$stage ne "6_final"} {
    block_routing_layers $views/pbm_port.lef
  }
  puts "wrote $views/pbm_port.lef"
}
