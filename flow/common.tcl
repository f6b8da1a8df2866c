# Shared stage setup

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set port_views $::env(PORT_VIEWS)

# Corner views of the three threshold flavors
proc cell_libraries {corner} {
  global platform
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    foreach {kind stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set base $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${stamp}.lib
      lappend libraries [lindex [glob $base $base.gz] 0]
    }
  }
  return $libraries
}

# Read the Liberty views of one corner
proc read_corner_libraries {corner} {
  global platform design port_views
  source $platform/liberty_suppressions.tcl
  foreach library [cell_libraries $corner] {
    read_liberty $library
  }
  if {$design eq "saar_pbm"} {
    foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
      read_liberty $platform/lib/NLDM/$sram.lib
    }
    read_liberty $port_views/pbm_port_$corner.lib
  }
}

# Read the physical views
proc read_physical_views {} {
  global platform design port_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$design eq "saar_pbm"} {
    foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
      read_lef $platform/lef/$sram.lef
    }
    read_lef $port_views/pbm_port.lef
  }
}

# Load a stage database without timing
proc open_stage {database} {
  puts "loading $database"
  read_db $database
}

# Load a stage database with slow-corner timing
# The constraints carry the 5% OCV derates.
proc load_stage {database} {
  global platform
  puts "loading $database"
  read_db $database
  read_corner_libraries SS
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_clock_wires
  set_dont_use $::env(DONT_USE_CELLS)
}

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um and M5 has 19. The tree is built on the M5 estimate, and every
# later stage estimates the same way: with the stock figure, the long wires of the branches behind the
# clock gates read up to 95 ps late, and hold repair buffered a skew that the tree did not have.
proc estimate_clock_wires {} {
  set_wire_rc -clock -layer M5
}

# Write the stage database and say so
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "wrote $build/$name.odb"
}

# Fail on any cell whose supply pins are not on a supply net
proc check_supply_connections {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "[llength $open] supply pins are unconnected: [lrange $open 0 4]"
  }
  puts "every supply pin is connected"
}

# Load a stage database with slow and fast timing
# Hold repair then sees the fast corner and setup repair the slow one.
proc load_stage_corners {database} {
  global platform design port_views
  puts "loading $database"
  read_db $database
  define_corners SS FF
  source $platform/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach library [cell_libraries $corner] {
      read_liberty -corner $corner $library
    }
    if {$design eq "saar_pbm"} {
      foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
        read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
      }
      read_liberty -corner $corner $port_views/pbm_port_$corner.lib
    }
  }
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  estimate_clock_wires
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the constraints again with the clocks propagated
# The port budgets then count from the mean clock arrival that the tree gives.
proc propagate_clocks {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}

# Mean, least and greatest arrival over a list of pins, in ps
proc arrival_figures {pins} {
  set sum 0.0
  set least 1e9
  set greatest -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set greatest [expr {max($greatest, $arrival)}]
  }
  set count [llength $pins]
  if {$count == 0} {
    error "no pins to measure"
  }
  return [dict create mean [expr {$sum / $count}] min $least max $greatest count $count]
}

# Extract the routed wires with the kit's via resistance
# The technology LEF gives the cut layers no resistance, so the extractor left every via out; the kit
# states it in its setRC.tcl (kilohms a cut), which is read here into the database's cut layers.
proc extract_routed_parasitics {} {
  global platform
  set tech [ord::get_db_tech]
  set count 0
  set file [open $platform/setRC.tcl]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      set layer [$tech findLayer $cut]
      if {$layer eq "NULL"} {
        error "the kit's setRC.tcl names a cut layer $cut that the technology lacks"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "no via resistance found in $platform/setRC.tcl"
  }
  puts "via resistance set on $count cut layers"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

# Free the kit's hold buffers for hold repair
# The platform bars every *xp* cell, and with it the HB delay cells. HB4xp67 gives about 34 ps at the fast
# corner for 1.4 times the area of BUFx2, which gives 13, so a hold fix takes a third of the cells and of
# the nets: the MAC inputs' 80 ps of hold took eight buffers each and overflowed the partition's west edge.
# They are freed only for hold repair, after slew repair and setup repair have chosen their buffers.
proc allow_hold_delay_cells {} {
  set cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  if {[llength $cells] == 0} {
    error "no HB delay cells in the libraries"
  }
  unset_dont_use $cells
}
