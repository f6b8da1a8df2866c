# Scan chain stitching

source [file dirname [info script]]/common.tcl
open_stage $build/4_cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]

# Chain counts and segment order
# The scan ports are timed on mclk in func, and the crossings between clocks carry a maximum delay that
# counts a port's input delay from the mclk tree, so every chain starts and ends on mclk, and every
# change of domain is to or from mclk. mclk is cut into pieces between the other domains, and at the
# top each chain hands over to its partition chain from mclk.
if {$design eq "pbm_port"} {
  set chain_count 2
  set segment_order {mclk pclk mclk rclk mclk}
} else {
  set chain_count 8
  set segment_order {mclk rclk mclk}
}
set domain_order [lsort -unique $segment_order]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set scan_gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set band_height [expr {round(2.7 * $dbu)}]

# Find the port that clocks a pin
# Clock gates and buffers are traced back to their own clock input.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

proc is_sync_capture {inst} {
  return [string match "*_sync.capture*" [$inst getName]]
}

# Order points in bands from north to south, alternating direction
# Each entry is {x y item}.
proc serpentine_points {points band_height} {
  set keyed {}
  foreach point $points {
    lassign $point x y item
    set band [expr {-(int($y) / $band_height)}]
    set along [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $band $along $item]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# Order a domain's registers leaf by leaf
# Registers on one leaf of the clock tree see almost no skew between them, so chaining them leaf by leaf
# leaves hold repair only the hops between leaves.
proc leaf_order {cells band_height} {
  set leaves [dict create]
  foreach inst $cells {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] x_inst y_inst
      set x [expr {$x + $x_inst}]
      set y [expr {$y + $y_inst}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }
  set ordered {}
  foreach leaf [serpentine_points $centres [expr {4 * $band_height}]] {
    set points [lmap inst [dict get $leaves $leaf] {concat [$inst getLocation] $inst}]
    lappend ordered {*}[serpentine_points $points $band_height]
  }
  return $ordered
}

# Cut a list into pieces of near-equal length
proc split_even {items count} {
  set total [llength $items]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend pieces [lrange $items $first $last]
  }
  return $pieces
}

# Move a synchronizer's first stage away from a chain end
proc keep_off_end {cells position} {
  set count [llength $cells]
  if {$count < 3 || ![is_sync_capture [lindex $cells $position]]} {
    return $cells
  }
  for {set other 1} {$other < $count - 1} {incr other} {
    if {![is_sync_capture [lindex $cells $other]]} {
      set moved [lindex $cells $position]
      lset cells $position [lindex $cells $other]
      lset cells $other $moved
      return $cells
    }
  }
  error "no register may end the chain"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Find the net that starts a chain at an input port
# A port buffer is used when the flow has placed one, else one is added.
proc chain_start_net {block bterm} {
  global port_buffer_master
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_input_buffer_$name"]
  set start [odb::dbNet_create $block "scan_start_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $start
  place_at $buffer [$bterm getBBox]
  return $start
}

# Drive an output port from the chain's last net
# A port that synthesis tied low, alone or with others on one net, gets a net and a buffer of its own.
# Synthesis also used such a port's net as the tie of unrelated pins, so that net keeps its loads under
# a new name, and the port's name stays with the port.
proc finish_chain {block bterm net} {
  global port_buffer_master
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {[llength [$port_net getBTerms]] == 1 && $driver ne ""
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_if_dead $old
    return
  }
  set name [$bterm getName]
  $bterm disconnect
  if {[$port_net getName] eq $name} {
    $port_net rename "${name}_tied"
  }
  set new_port_net [odb::dbNet_create $block $name]
  $bterm connect $new_port_net
  remove_if_dead $port_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_output_buffer_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_port_net
  place_at $buffer [$bterm getBBox]
}

# Remove a net and its tie once nothing reads it
proc remove_if_dead {net} {
  if {$net eq "NULL"} {
    return
  }
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    } else {
      incr readers
    }
  }
  if {$readers == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Remove the cells that drove only a net that lost its last reader
# Each cell whose outputs are then all unread goes too, back through its inputs.
proc remove_dead_cone {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return 0
    }
  }
  odb::dbNet_destroy $net
  set removed 0
  foreach inst $drivers {
    set inputs {}
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set read 1
      } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {$read} {
      continue
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      incr removed [remove_dead_cone $input]
    }
  }
  return $removed
}

# Put a new cell at a point for legalization
proc place_at {inst box} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Free the tie net that holds the scan inputs until now
set tie_net [$block findNet scan_si_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

# Group the scan flops by clock domain
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {[lsearch -exact $domain_order $root] < 0} {
    error "[$inst getName] is clocked from $root, which has no place in the chain order"
  }
  dict lappend domains $root $inst
  incr flop_count
}
dict for {domain cells} $domains {
  puts [format "domain %-6s %6d scan flops" $domain [llength $cells]]
}

# Deal each domain's leaves out over the chains and their segments
# A domain that appears several times in the order is cut into that many pieces in each chain.
set pieces [dict create]
foreach domain $domain_order {
  set uses [llength [lsearch -all -exact $segment_order $domain]]
  if {![dict exists $domains $domain]} {
    continue
  }
  dict set pieces $domain [split_even [leaf_order [dict get $domains $domain] $band_height] [expr {$chain_count * $uses}]]
}
set segments [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set used [dict create]
  foreach domain $segment_order {
    if {![dict exists $pieces $domain]} {
      continue
    }
    set uses [llength [lsearch -all -exact $segment_order $domain]]
    dict incr used $domain
    set index [expr {$chain * $uses + [dict get $used $domain] - 1}]
    set cells [lindex [dict get $pieces $domain] $index]
    if {[llength $cells] > 0} {
      dict lappend segments $chain [list $domain $cells]
    }
  }
}

# Stitch each chain
set report [open $build/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_segments [dict get $segments $chain]

  # Keep synchronizer first stages off both ends
  set first [lindex $chain_segments 0]
  lset chain_segments 0 [list [lindex $first 0] [keep_off_end [lindex $first 1] 0]]
  if {$design eq "pbm_port"} {
    set last [lindex $chain_segments end]
    lset chain_segments end [list [lindex $last 0] [keep_off_end [lindex $last 1] end]]
  }

  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  if {$design eq "saar_pbm"} {
    set partition [$block findInst "u_port[expr {$chain / 2}]"]
    set partition_input [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
    # The RTL gates the partition's scan_in with scan_en; that gate is rebuilt on the chain below
    set gated_net [$partition_input getNet]
    $partition_input disconnect
    puts "removed [remove_dead_cone $gated_net] cells that gated the unstitched scan_in\[$chain\]"
  }
  set net [chain_start_net $block $scan_input]
  set position 0
  set last_segment [expr {[llength $chain_segments] - 1}]
  set segment_index -1
  foreach segment $chain_segments {
    lassign $segment domain cells
    incr segment_index
    foreach inst $cells {
      set serial_input [$inst findITerm SI]
      $serial_input disconnect
      $serial_input connect $net
      set net [output_net $block [$inst findITerm QN] "scan_chain${chain}_[incr position]"]
      puts $report "chain $chain [expr {$position - 1}] [$inst getName] flop $domain"
    }

    # Hold the last value of the domain for half a cycle
    # A partition chain ends on mclk with no lockup, since its scan_out has the full mclk budget.
    if {$design eq "pbm_port" && $segment_index == $last_segment} {
      continue
    }
    set last_inst [lindex $cells end]
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_${segment_index}_$domain"]
    [$lockup findITerm D] connect $net
    [$lockup findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
    set net [odb::dbNet_create $block "scan_lockup_${chain}_${segment_index}_${domain}_q"]
    [$lockup findITerm Q] connect $net
    place_at $lockup [$last_inst getBBox]
    # Keep the lockup as drawn
    # Repair after stitching resized lockups to DLLx2, and the plan and the scan check ask for DLLx1;
    # repair buffers after a lockup instead.
    $lockup setDoNotTouch 1
    puts $report "chain $chain $position [$lockup getName] lockup $domain"
    incr position
    incr lockups
  }

  # At the top, pass through the partition's chain
  if {$design eq "saar_pbm"} {
    # Gate the chain into the partition with scan_en, as the RTL does
    set scan_enable [[$partition findITerm scan_en] getNet]
    set gate [odb::dbInst_create $block $scan_gate_master "scan_gate_${chain}_partition"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    set net [odb::dbNet_create $block "scan_chain${chain}_partition_in"]
    [$gate findITerm Y] connect $net
    place_at $gate [$partition_input getBBox]
    $partition_input connect $net
    set net [output_net $block [$partition findITerm "scan_out\[[expr {$chain % 2}]\]"] "scan_chain${chain}_partition_out"]
    puts $report "chain $chain $position [$partition getName]/scan_in\[[expr {$chain % 2}]\] partition -"
    incr position
  }
  finish_chain $block [$block findBTerm "scan_out\[$chain\]"] $net
}
close $report

puts "stitched $flop_count flops into $chain_count chains with $lockups lockups"

# Check that every scan input is now on a chain
if {$tie_net ne "NULL"} {
  remove_if_dead $tie_net
  if {[$block findNet scan_si_low] ne "NULL"} {
    error "scan flops are still tied low"
  }
}

# Legalize the new cells
detailed_placement
check_placement -verbose

write_verilog $build/4_scan.v
save_stage 4_scan
