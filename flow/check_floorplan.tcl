# Floorplan targets of both levels

set failures 0
set tolerance_pct 3.0
set keep_out_um 1.0
set channel_max_um 12.0
# Rows west of the top's partitions for the MAC port buffers
set port_strip_um 4.32

proc result {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Open a database of its own
proc open_block {path} {
  if {![file exists $path]} {
    result 0 database "$path is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  puts "checking $path ([$block getName])"
  return $block
}

# Instance by exact name
proc instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

# Bounding box in um: x_low y_low x_high y_high
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Area of one database by kind
# Taps and end caps are kept apart from the cells, and fill and decap are left out.
proc area_use {block} {
  set cells 0.0
  set taps 0.0
  set srams 0.0
  set partitions 0.0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "pbm_port"} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      continue
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      if {[$inst isPlaced]} {
        incr placed
      }
    }
  }
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]] - $partitions}]
  return [dict create cells $cells taps $taps srams $srams free $free placed $placed]
}

# Starting utilization against the target
# The scan netlist's cells and the SRAMs count over the core less the partitions, as the outlines
# were sized. Taps and end caps are left out, because the floorplan adds them at a fixed pitch, so
# their area grows with the core and would hide part of an oversized outline.
proc check_start {block target} {
  global tolerance_pct
  set use [area_use $block]
  dict with use {}
  if {$free <= 0 || $cells <= 0 || $placed > 0} {
    result 0 starting_utilization [format "not a floorplan-stage database: free core %.1f um2, %.1f um2 of cells, %d placed" \
      $free $cells $placed]
    return 0
  }
  set percent [expr {100.0 * ($cells + $srams) / $free}]
  set ok [expr {abs($percent - $target) <= $tolerance_pct}]
  result $ok starting_utilization [format "%.2f%% of %.1f um2 (cells %.1f, SRAMs %.1f um2; target %.0f%% +/- %.0f)" \
    $percent $free $cells $srams $target $tolerance_pct]
  puts [format "INFO taps and end caps %.1f um2 left out, %.2f%% with them" $taps \
    [expr {100.0 * ($cells + $taps + $srams) / $free}]]
  return $ok
}

# Utilization of a later stage, reported only
proc report_use {block stage} {
  set use [area_use $block]
  dict with use {}
  puts [format "INFO %s utilization %.2f%% of %.1f um2 (cells %.1f, taps %.1f, SRAMs %.1f um2), reported only" \
    $stage [expr {100.0 * ($cells + $taps + $srams) / $free}] $free $cells $taps $srams]
}

# Router setting and pin layers
proc check_layers {block signal_max supply_layer} {
  set tech [$block getTech]
  set max_level [[$tech findLayer $signal_max] getRoutingLevel]
  set setting [$block getMaxRoutingLayer]
  result [expr {$setting > 0 && $setting <= $max_level}] routing_layers \
    "highest routing level $setting, limit $signal_max (level $max_level)"
  set above {}
  set supply_bad {}
  set supply_count 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$bterm getSigType] in {POWER GROUND}} {
          incr supply_count
          if {[$layer getName] ne $supply_layer} {
            lappend supply_bad "[$bterm getName]/[$layer getName]"
          }
        } elseif {[$layer getRoutingLevel] > $max_level} {
          lappend above "[$bterm getName]/[$layer getName]"
        }
      }
    }
  }
  result [expr {[llength $above] == 0}] signal_pin_layers \
    "[llength $above] signal pins above $signal_max [lrange $above 0 4]"
  result [expr {$supply_count > 0 && [llength $supply_bad] == 0}] supply_pin_layer \
    "$supply_count supply pin shapes, [llength $supply_bad] off $supply_layer [lrange $supply_bad 0 4]"
}

# Nearest die edge of a pin
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best west
  dict for {edge distance} $distances {
    if {$distance < [dict get $distances $best]} {
      set best $edge
    }
  }
  return $best
}

# Every port of a pattern on one edge, optionally within a span along it
proc check_pin_side {block pattern edge {low ""} {high ""}} {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "[$bterm getName]:unplaced"
      continue
    }
    set actual [pin_edge $block $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge in {west east}} {
      set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
      set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {$actual ne $edge} {
      lappend wrong "[$bterm getName]:$actual"
    } elseif {$low ne "" && ($along < $low || $along > $high)} {
      lappend wrong "[$bterm getName]:[format %.2f $along]"
    }
  }
  set span [expr {$low eq "" ? "" : [format " within %.1f to %.1f um" $low $high]}]
  result [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count on the $edge edge$span, [llength $wrong] wrong [lrange $wrong 0 3]"
}

# No standard cell inside a macro's keep-out
proc check_keep_outs {block} {
  global keep_out_um
  set margin [expr {round($keep_out_um * $::dbu) - 1}]
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keep_outs [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set intruders {}
  set unplaced 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
      lassign $keep_out name x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend intruders "[$inst getName]@$name"
      }
    }
  }
  result [expr {$unplaced == 0 && [llength $intruders] == 0}] keep_outs \
    "[llength $keep_outs] macros with a $keep_out_um um keep-out, [llength $intruders] cells inside, $unplaced unplaced [lrange $intruders 0 2]"
}

# Partition level
proc check_partition {floorplan_path path} {
  set block [open_block $floorplan_path]
  if {$block ne ""} {
    check_start $block 58.0
  }
  set block [open_block $path]
  if {$block eq ""} {
    return
  }
  report_use $block placed
  set height [um [[$block getDieArea] dy]]
  set middle [expr {$height / 2}]

  check_layers $block M5 M5
  check_pin_side $block mac_rx_* west $middle $height
  check_pin_side $block mac_tx_* west 0 $middle
  foreach group {ing_* enq_* rel_* head_* egr_* scan_*} {
    check_pin_side $block $group east
  }
  check_pin_side $block qram_* east [expr {$middle - 0.15 * $height}] [expr {$middle + 0.15 * $height}]
  check_pin_side $block mclk east [expr {$middle - 1.0}] [expr {$middle + 1.0}]
  check_pin_side $block rring_in_* north
  check_pin_side $block rring_out_* south
}

# Top level
proc check_top {floorplan_path path} {
  global channel_max_um port_strip_um
  set block [open_block $floorplan_path]
  if {$block ne ""} {
    check_start $block 52.0
  }
  set block [open_block $path]
  if {$block eq ""} {
    return
  }
  report_use $block placed
  set core [$block getCoreArea]
  set core_left [um [$core xMin]]
  set core_right [um [$core xMax]]
  set core_bottom [um [$core yMin]]
  set core_top [um [$core yMax]]
  set grid 0.3

  check_layers $block M7 M9
  check_keep_outs $block

  # Partitions stacked on the west edge, u_port0 at the north
  set ports {}
  foreach index {0 1 2 3} {
    lappend ports [box_um [instance $block u_port$index]]
    set orientation [[instance $block u_port$index] getOrient]
    result [expr {$orientation eq "R0"}] "u_port$index orientation" $orientation
    result [expr {abs([lindex $ports end 0] - $core_left - $port_strip_um) < $grid}] "u_port$index on the west edge" \
      [format "x %.3f, core edge %.3f and a %.2f um port-buffer strip" [lindex $ports end 0] $core_left $port_strip_um]
  }
  result [expr {abs([lindex $ports 0 3] - $core_top) < $grid}] "u_port0 at the north edge" \
    [format "top %.3f, core top %.3f" [lindex $ports 0 3] $core_top]
  result [expr {abs([lindex $ports 3 1] - $core_bottom) < $grid}] "u_port3 at the south edge" \
    [format "bottom %.3f, core bottom %.3f" [lindex $ports 3 1] $core_bottom]
  foreach upper {0 1 2} {
    set channel [expr {[lindex $ports $upper 1] - [lindex $ports [expr {$upper + 1}] 3]}]
    result [expr {$channel > 0 && $channel <= $channel_max_um}] "channel u_port$upper to u_port[expr {$upper + 1}]" \
      [format "%.2f um (at most %.0f)" $channel $channel_max_um]
  }

  # Return-buffer rows of mirrored pairs, bank 0 north and bank 1 south
  foreach bank {0 1} {
    set row_edge [expr {$bank == 0 ? $core_top : $core_bottom}]
    foreach ram {0 1 2 3} expected {MY R0 MY R0} {
      set inst [instance $block u_retbuf.u_bank${bank}_ram${ram}.u_ram]
      set box [box_um $inst]
      set edge_gap [expr {$bank == 0 ? $row_edge - [lindex $box 3] : [lindex $box 1] - $row_edge}]
      result [expr {[$inst getOrient] eq $expected && $edge_gap >= 0 && $edge_gap < $grid}] \
        "u_retbuf bank $bank ram $ram" [format "%s, %.3f um from the %s edge" [$inst getOrient] $edge_gap \
        [expr {$bank == 0 ? "north" : "south"}]]
    }
    foreach left {0 2} {
      set channel [expr {[lindex [box_um [instance $block u_retbuf.u_bank${bank}_ram[expr {$left + 1}].u_ram]] 0] - \
        [lindex [box_um [instance $block u_retbuf.u_bank${bank}_ram${left}.u_ram]] 2]}]
      result [expr {$channel >= 8.0 && $channel <= $channel_max_um}] "u_retbuf bank $bank pin channel $left" \
        [format "%.2f um" $channel]
    }
  }
  set band_bottom [lindex [box_um [instance $block u_retbuf.u_bank1_ram0.u_ram]] 3]
  set band_top [lindex [box_um [instance $block u_retbuf.u_bank0_ram0.u_ram]] 1]

  # Queue-entry SRAMs facing west, stacked in pairs against the west end of each return-buffer row
  # The inner SRAM of a pair may reach into the middle band's 1 um keep-out, since the pair stands apart.
  foreach index {0 1 2 3} bank {0 0 1 1} {
    set inst [instance $block u_qram$index.u_ram]
    set box [box_um $inst]
    set row [box_um [instance $block u_retbuf.u_bank${bank}_ram0.u_ram]]
    set gap [expr {[lindex $row 0] - [lindex $box 2]}]
    result [expr {[$inst getOrient] eq "R0" && $gap >= 0 && $gap <= 4.0 && \
      [lindex $box 1] >= [lindex $row 1] - 1.0 && [lindex $box 3] <= [lindex $row 3] + 1.0}] \
      "u_qram$index at the west end of return-buffer bank $bank facing west" \
      [format "%s, %.2f um west of the row, y %.1f to %.1f" [$inst getOrient] $gap [lindex $box 1] [lindex $box 3]]
  }
  set qram_centres {}
  foreach index {0 1 2 3} {
    set box [box_um [instance $block u_qram$index.u_ram]]
    lappend qram_centres [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
  # The SRAMs of a pair stand apart: abutted, the upper one's foot pin met the lower one's M4 obstruction.
  foreach upper {0 2} {
    set lower [expr {$upper + 1}]
    set apart [expr {[lindex [box_um [instance $block u_qram$upper.u_ram]] 1] - \
      [lindex [box_um [instance $block u_qram$lower.u_ram]] 3]}]
    result [expr {$apart >= 0.4 && $apart <= 1.0}] "u_qram$upper stands 0.4 to 1 um above u_qram$lower" \
      [format "%.3f um apart" $apart]
  }
  result [expr {[lsort -real -decreasing $qram_centres] eq $qram_centres}] "u_qram0 to u_qram3 from north to south" \
    [format "centres %s" $qram_centres]
  foreach index {0 1 2 3} {
    set box [box_um [instance $block u_desc.u_dram$index.u_ram]]
    result [expr {[lindex $box 1] >= $band_bottom && [lindex $box 3] <= $band_top}] "u_desc.u_dram$index in the middle band" \
      [format "y %.1f to %.1f" [lindex $box 1] [lindex $box 3]]
  }

  # Ports by interface
  foreach index {0 1 2 3} {
    set port [lindex $ports $index]
    check_pin_side $block mac${index}_* west [lindex $port 1] [lindex $port 3]
  }
  check_pin_side $block mc_* east
  set mc_y {}
  foreach bterm [$block getBTerms] {
    if {[string match mc_* [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend mc_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set mc_low [tcl::mathfunc::min {*}$mc_y]
  set mc_high [tcl::mathfunc::max {*}$mc_y]
  set mc_middle [expr {($mc_low + $mc_high) / 2}]
  set die_middle [expr {[um [[$block getDieArea] dy]] / 2}]
  result [expr {abs($mc_middle - $die_middle) < 0.1 * [um [[$block getDieArea] dy]]}] "mc_* in the middle of the east edge" \
    [format "%.1f to %.1f um, die middle %.1f" $mc_low $mc_high $die_middle]
  check_pin_side $block mclk east [expr {$mc_middle - 2.0}] [expr {$mc_middle + 2.0}]
  check_pin_side $block mrst_n east [expr {$mc_middle - 2.0}] [expr {$mc_middle + 2.0}]
  check_pin_side $block sbus_in_* north
  check_pin_side $block sbus_out_* south
  check_pin_side $block rring_* north
  check_pin_side $block scan_en north
  check_pin_side $block scan_in* north
  # Each scan output sits by the partition whose chain ends there: west in the channel below it, or
  # south beside u_port3
  foreach index {0 1 2} {
    set port [lindex $ports $index]
    check_pin_side $block "scan_out\\\[[expr {2 * $index}]\\\]" west [expr {[lindex $port 1] - $channel_max_um}] [lindex $port 1]
    check_pin_side $block "scan_out\\\[[expr {2 * $index + 1}]\\\]" west [expr {[lindex $port 1] - $channel_max_um}] [lindex $port 1]
  }
  set port [lindex $ports 3]
  check_pin_side $block {scan_out\[[67]\]} south [lindex $port 2] [expr {[lindex $port 2] + 2.0}]

  # Stream-bus stages a third and two thirds down
  foreach {pattern fraction} {u_sbus.stage_* 0.333 u_sbus.sbus_out_* 0.667} {
    set total 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        set box [box_um $inst]
        set total [expr {$total + ([lindex $box 1] + [lindex $box 3]) / 2}]
        incr count
      }
    }
    set target [expr {$core_top - $fraction * ($core_top - $core_bottom)}]
    set mean [expr {$count > 0 ? $total / $count : -1}]
    result [expr {$count > 0 && abs($mean - $target) < 15.0}] "stage $pattern" \
      [format "%d cells, mean y %.1f, target %.1f" $count $mean $target]
  }
}

# Floorplan-stage database beside a placed one
proc floorplan_db {name placed} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return [file join [file dirname $placed] 2_floorplan.odb]
}

# Crowd or thin a floorplan-stage block by a share of its free core
proc change_cells {block share} {
  set use [area_use $block]
  set wanted [expr {abs($share) * [dict get $use free]}]
  set changed 0.0
  if {$share > 0} {
    set master [[[$block getChip] getDb] findMaster BUFx24_ASAP7_75t_R]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    for {set index 0} {$changed < $wanted} {incr index} {
      odb::dbInst_create $block $master self_test_crowd_$index
      set changed [expr {$changed + $area}]
    }
    return
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {$changed >= $wanted} {
      break
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set changed [expr {$changed + [um [$master getWidth]] * [um [$master getHeight]]}]
    odb::dbInst_destroy $inst
  }
}

# Judge altered copies of the floorplan-stage databases
proc self_test {port_path top_path} {
  set cases {}
  set block [open_block $port_path]
  if {$block eq ""} {
    exit 1
  }
  lappend cases [list "pbm_port as built" [check_start $block 58.0] 1]
  change_cells $block 0.08
  lappend cases [list "pbm_port with cells worth 8% of its free core added" [check_start $block 58.0] 0]
  change_cells $block -0.16
  lappend cases [list "pbm_port with a net 8% of its free core removed" [check_start $block 58.0] 0]
  set block [open_block $top_path]
  if {$block eq ""} {
    exit 1
  }
  change_cells $block 0.08
  lappend cases [list "saar_pbm with cells worth 8% of its free core added" [check_start $block 52.0] 0]
  set missed 0
  foreach case $cases {
    lassign $case name judged expected
    set outcome [expr {$judged == $expected ? "as expected" : "WRONG"}]
    puts "self-test: $name judged [expr {$judged ? "PASS" : "FAIL"}], $outcome"
    if {$judged != $expected} {
      incr missed
    }
  }
  if {$missed > 0} {
    puts "floorplan check self-test: $missed of [llength $cases] cases judged wrongly"
    exit 1
  }
  puts "floorplan check self-test: the altered databases failed and the partition as built passed"
  exit 0
}

set port_floorplan_db [floorplan_db PORT_FLOORPLAN_DB $::env(PORT_DB)]
set top_floorplan_db [floorplan_db TOP_FLOORPLAN_DB $::env(TOP_DB)]
if {[info exists ::env(FLOORPLAN_SELF_TEST)] && $::env(FLOORPLAN_SELF_TEST) eq "1"} {
  self_test $port_floorplan_db $top_floorplan_db
}

check_partition $port_floorplan_db $::env(PORT_DB)
check_top $top_floorplan_db $::env(TOP_DB)

if {$failures > 0} {
  puts "floorplan check: $failures FAILED"
  exit 1
}
puts "floorplan check: all passed"
