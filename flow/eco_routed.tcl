# Timing ECO on a routed database

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "edit"}]
set source $::env(ECO_SOURCE)
set stage_name $::env(ECO_NAME)
set routed_spef $build/$source.spef
set access_list $build/reports/${stage_name}_access.txt
file mkdir $build/reports

# Escape the brackets of the names that the stitcher and the port buffers made
# A bare bracket reads as a bus bit in the SPEF, and the scan port buffers' nets were left without wires
# (scan_in hold read -49.9 ps at SS against sign-off's -1.9). The final stage renames them the same way.
proc escape_bracketed_names {block} {
  foreach net [$block getNets] {
    set name [$net getName]
    if {![regexp {(^|[^\\])\[} $name]} {
      continue
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1} {
      set port [[lindex $bterms 0] getName]
      if {$name ne $port && [$block findNet $port] eq "NULL"} {
        $net rename $port
      }
    } elseif {[llength $bterms] == 0} {
      $net rename [string map {[ \\[ ] \\]} $name]
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])\[} $name]} {
      $inst rename [string map {[ \\[ ] \\]} $name]
    }
  }
}

# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the wires it reads, and this stage keeps every wire that it
# does not touch. The run with ECO_STEP=extract writes the SPEF that the edits read and saves no database.
if {$step eq "extract"} {
  open_stage $build/$source.odb
  escape_bracketed_names [ord::get_db_block]
  extract_routed_parasitics
  write_spef $routed_spef
  puts "wrote $routed_spef"
  exit
}

# Load the level's ECO constraints at both corners
# The top loads the func mode alone: with both modes on the same roots, its setup repair had not finished
# its first 49 moves in half an hour (see the setup stage). The partition loads both modes.
set ::env(SDC_FILE) $::env(ECO_SDC_FILE)
if {$step eq "edit"} {
  load_stage_corners $build/$source.odb
} else {
  load_stage_corners $build/${stage_name}_edit.odb
}
set block [ord::get_db_block]
set_disable_timing -from D -to Q [get_cells scan_lockup_*]
set top_layer [expr {$design eq "pbm_port" ? "M5" : "M7"}]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15
if {$design eq "saar_pbm"} {
  set_global_routing_layer_adjustment M2 0.40
  set_global_routing_layer_adjustment M3 0.30
}

# Slack, slew and load figures of both corners
proc report_eco_figures {label} {
  global build stage_name
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts [format "%s %s %s worst %s ps, total %s ps" $label $corner $check \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]]
    }
  }
  puts "$label setup violators [sta::endpoint_violation_count max]"
  puts "$label hold violators [sta::endpoint_violation_count min]"
  puts "$label slew violators [sta::max_slew_violation_count]"
  puts "$label capacitance violators [sta::max_capacitance_violation_count]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage_name}_$label.electrical.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/${stage_name}_$label.paths_max.rpt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/reports/${stage_name}_$label.paths_min.rpt
}

# Placed cells in the same row that touch any of the given cells' outlines, the given cells left out
proc abutting_cells {block cells} {
  set given [dict create]
  foreach inst $cells {
    dict set given [$inst getName] 1
  }
  # Index the standard cells by the bottom of their row
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set found [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max other
      if {$x_max >= [$box xMin] && $x_min <= [$box xMax] && ![dict exists $given [$other getName]]} {
        dict set found [$other getName] $other
      }
    }
  }
  return [dict values $found]
}

# Legalize the given cells only
# Every other placed cell is locked, so that its pins and wires stay where they are.
proc legalize_only {block changed} {
  set moving [dict create]
  foreach inst $changed {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Put a delay cell in front of each hold endpoint that repair left
# repair_timing -hold gave RSZ-0064 and left the two refcount reset registers behind mrst_n 22.6 ps short
# at SS on the routed top of the RTL of commit 9b6b49c. Each endpoint still short, with setup slack to
# spare, gets an HB4xp67 (about 34 ps at FF) at its own pin in each round.
proc mend_hold_leftovers {block} {
  set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set mended 0
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port] || [get_property $pin slack_max] < 100.0} {
        puts "hold endpoint [get_full_name $pin] left as it is"
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set name hold_mend_[incr mended]
      set delay [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_out]
      $iterm disconnect
      $iterm connect $output
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $output
      set box [[$iterm getInst] getBBox]
      $delay setLocation [$box xMin] [$box yMin]
      $delay setPlacementStatus PLACED
      incr added
    }
    puts "hold mend round $round: $added delay cells"
    if {$added == 0} {
      break
    }
  }
}

if {$step eq "edit"} {
  escape_bracketed_names $block

  # Time the routed wires at both corners
  # The constraints are read again once the wires are read, so that the port budgets take the clock
  # arrival of the routed tree.
  read_spef -corner SS $routed_spef
  read_spef -corner FF $routed_spef
  propagate_clocks
  set_disable_timing -from D -to Q [get_cells scan_lockup_*]
  report_eco_figures before

  # Record each net's pins and each cell's master before the edits
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set area_before [dict get [area_figures $block] cells]

  # Repair slew and load, hold at FF, then setup at SS
  # Buffer removal and pin swaps are left out, since they reconnect nets without a new or resized cell on them.
  # With ECO_SETUP_REPAIR = 0 the setup repair is left out: on the layout of commit ac7c964 it changed
  # most of the 1,896 cells, and the route of their nets did not finish (see the run record of the
  # repair on the global routes).
  # The wires of the nets that each step splits are taken out before the next, since the resizer builds
  # a routed net's buffer tree from its wire: the partition's design repair after hold repair stopped
  # with RSZ-0074 on a net whose wire no longer reached its new loads (RTL of commit 2759e6b).
  proc drop_split_wires {block pins_before} {
    set count 0
    foreach net [$block getNets] {
      if {[$net getWire] ne "NULL" && (![dict exists $pins_before [$net getName]] \
          || [dict get $pins_before [$net getName]] ne [net_pins $net])} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "wires of $count split nets taken out"
  }
  repair_design -slew_margin 10 -cap_margin 5
  drop_split_wires $block $pins_before
  allow_hold_delay_cells
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
  mend_hold_leftovers $block
  drop_split_wires $block $pins_before
  set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  repair_design -slew_margin 10 -cap_margin 5
  drop_split_wires $block $pins_before
  if {$::env(ECO_SETUP_REPAIR)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal
  } else {
    puts "setup repair left out (ECO_SETUP_REPAIR = 0)"
  }

  # Sort the changed cells
  # A swap between threshold flavors keeps the footprint and the pins, so such a cell stays in place. Its
  # nets are routed again all the same: the router stopped with DRT-1231 on the scan enable of a flop
  # whose flavor had changed (u_match.slot_count[14][1], layout of commit ac7c964), whose standing wire
  # ended where the new master's pin had no access point.
  set changed {}
  set swapped {}
  set flavor_swaps 0
  set hold_count 0
  set hold_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
      lappend changed $inst
      if {[regexp {^hold(_mend_)?[0-9]+$} $name]} {
        incr hold_count
        set cell [$inst getMaster]
        set hold_area [expr {$hold_area + double([$cell getWidth]) * [$cell getHeight] / $dbu / $dbu}]
      }
    } elseif {[dict get $masters_before $name] ne $master} {
      regsub {_(R|L|SL)$} [dict get $masters_before $name] {} old_base
      regsub {_(R|L|SL)$} $master {} new_base
      if {$old_base eq $new_base} {
        incr flavor_swaps
        lappend swapped $inst
      } else {
        lappend changed $inst
      }
    }
  }
  set area_after [dict get [area_figures $block] cells]
  puts "[llength $changed] cells are new or resized, $flavor_swaps changed flavor only"
  puts [format "hold buffers added %d, %.2f um2, top cell area %.1f um2 (%.1f before)" \
    $hold_count $hold_area $area_after $area_before]
  legalize_only $block $changed
  check_placement -verbose

  # Take out the wires of every net whose pins changed or moved, and of the swapped cells' nets
  # Each cell that abuts a moved one in its row loses its nets' wires too, since the moved cell's pins
  # now stand where the neighbour's wires reached its pins.
  set touched [dict create]
  set neighbours [abutting_cells $block $changed]
  puts "[llength $neighbours] cells abut a moved one"
  foreach inst [concat $changed $swapped $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK} && (![dict exists $pins_before $name] \
        || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  puts "[dict size $touched] nets are rerouted"
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Route the nets without wires globally
  # On a block with detailed wires the global router routes only the nets that have none (2,806 in 46 s),
  # and every other net keeps its guide. An incremental route (global_route -start_incremental before
  # the edits) of the same nets was still in its maze routing after 17 minutes.
  global_route -verbose -allow_congestion -congestion_iterations 5 \
    -congestion_report_file $build/reports/${stage_name}_congestion.rpt
  file delete $access_list
  save_stage ${stage_name}_edit
  exit
}

# Take out the wires of nets whose pins the router found without access
# The router stops with DRT-1231 on a pin of an untouched net that keeps its old wire (a scan enable of
# the top stopped the continued routing of the routed database so). A stopped run records the pin and
# exits with status 3, and the next run routes that net from its guide.
set access_pins {}
if {[file exists $access_list]} {
  set file [open $access_list]
  set access_pins [split [string trim [read $file]] "\n"]
  close $file
}
foreach pin $access_pins {
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for the pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "wire of [$net getName] taken out for $pin"
  }
}

# Route the new and the unrouted nets around the standing wires
# The router's error carries only its number, so its log is kept to find the pins that stopped it.
set end_iter $::env(ECO_DROUTE_END_ITER)
set router_log $build/logs/${stage_name}_router.log
file mkdir $build/logs
set route_command [list detailed_route -output_drc $build/reports/${stage_name}_drc.rpt -droute_end_iter $end_iter -verbose 1]
if {[catch {tee -file $router_log $route_command} message]} {
  set file [open $router_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
  close $file
  if {$message ne "DRT-1231" || $pins eq {}} {
    error $message
  }
  set file [open $access_list a]
  foreach {match pin} $pins {
    puts $file $pin
    puts "the router stopped on $pin without access, to be routed afresh"
  }
  close $file
  exit 3
}
set markers [detailed_route_num_drvs]
puts "router markers $markers"
# Extraction drops the router's patches, so the database is written first.
save_stage $stage_name

# Report slack on the routed wires
extract_routed_parasitics
write_spef $build/$stage_name.spef
read_spef -corner SS $build/$stage_name.spef
read_spef -corner FF $build/$stage_name.spef
propagate_clocks
set_disable_timing -from D -to Q [get_cells scan_lockup_*]
report_eco_figures after
