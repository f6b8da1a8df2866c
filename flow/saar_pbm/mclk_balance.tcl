# Top mclk balancing

set ::clock_delay_count 0

# Bring a pin's arrival up to a target with delay buffers in front of it
# Buffers go in several at a time while the gap is wide, since each look costs a full estimate.
proc delay_pin_to {block inst_name pin_name target tag} {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set step 0
  while {1} {
    set gap [expr {$target - 6.0 - [pin_arrival $inst_name/$pin_name]}]
    if {$gap <= 0} {
      break
    }
    set count [expr {max(1, int($gap / 30.0))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [iterm_location $iterm] x y
      set offset [expr {[incr step] % 8}]
      insert_clock_buffer $block [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_R \
        "clock_delay_${tag}_[incr ::clock_delay_count]" [list [expr {$x + 540 * $offset}] $y]
    }
    estimate_parasitics -placement
    if {$step > 60} {
      error "$inst_name/$pin_name did not reach $target ps"
    }
  }
  return $step
}

# Balance the top's mclk sinks
# Each partition pin and each SRAM gets its own branch from the root. A partition's branch arrives early by
# the partition's own insertion, an SRAM's about 40 ps before the registers, and a delay at the root brings
# the registers of both levels to the planned mean.
proc balance_top_mclk {block held} {
  # The plan's figures are nominal, midway between the early and the late derated arrival as the port
  # budgets count them, while these reads take the late one, 5% above.
  set target_mean [expr {590.0 * 1.05}]
  set sram_lead [expr {40.0 * 1.05}]
  set root_net [$block findNet mclk]
  set partition_latency [partition_latency]
  puts [format "partition mclk insertion %.1f ps at SS" $partition_latency]

  # Move the register tree behind a net of its own
  set port_box [[lindex [$root_net getBTerms] 0] getBBox]
  set root_location [list [$port_box xMin] [$port_box yMin]]
  insert_clock_buffer $block $root_net [input_iterms $root_net] BUFx12_ASAP7_75t_L clock_tree_root $root_location

  # Run a branch of its own from the root to each partition and SRAM
  # Hung inside the register tree, an SRAM's wire slowed the registers on its leaf.
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    clock_branch $block $root_net [[$block findInst $inst_name] findITerm $pin_name] $root_location $inst_name
  }
  settle_placement

  # Equalize the registers of both levels and lead the SRAMs
  # Delay only ever grows, so the tree is delayed first when a partition is late, and every branch is
  # checked again after legalization has moved the new buffers.
  set latest_partition -1e9
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "partition"} {
      set latest_partition [expr {max($latest_partition, [pin_arrival $inst_name/$pin_name] + $partition_latency)}]
    }
  }
  set top_mean [top_register_mean]
  puts [format "top registers %.1f ps, partition registers up to %.1f ps" $top_mean $latest_partition]
  if {$latest_partition > $top_mean} {
    delay_pin_to $block clock_tree_root A [expr {[pin_arrival clock_tree_root/A] + $latest_partition - $top_mean}] tree
    settle_placement
  }
  for {set round 0} {$round < 2} {incr round} {
    set top_mean [top_register_mean]
    foreach entry $held {
      lassign $entry inst_name pin_name kind
      if {$kind eq "partition"} {
        delay_pin_to $block $inst_name $pin_name [expr {$top_mean - $partition_latency}] $inst_name
      } else {
        delay_pin_to $block $inst_name $pin_name [expr {$top_mean - $sram_lead}] $inst_name
      }
    }
    settle_placement
  }

  # Delay the root to the planned mean
  insert_clock_buffer $block $root_net [input_iterms $root_net] BUFx12_ASAP7_75t_L clock_root_delay $root_location
  settle_placement
  adjust_root $block $held $partition_latency $target_mean

  # Trim each branch to its target
  # Legalization moves the new buffers, and delay went in several buffers at a time, so each branch is
  # checked again and loses delay buffers when late or gains them when early.
  for {set round 0} {$round < 3} {incr round} {
    set top_mean [top_register_mean]
    set moved 0
    foreach entry $held {
      lassign $entry inst_name pin_name kind
      if {$kind eq "partition"} {
        set target [expr {$top_mean - $partition_latency}]
      } else {
        set target [expr {$top_mean - $sram_lead}]
      }
      set excess [expr {[pin_arrival $inst_name/$pin_name] - $target}]
      if {$excess > 15.0} {
        for {set index 0} {$index < max(1, round($excess / 34.0))} {incr index} {
          remove_last_delay $block $inst_name $pin_name
        }
        incr moved
      } elseif {$excess < -15.0} {
        delay_pin_to $block $inst_name $pin_name $target $inst_name
        incr moved
      }
    }
    puts "trim round $round: $moved branches changed"
    if {$moved == 0} {
      break
    }
    settle_placement
  }
  adjust_root $block $held $partition_latency $target_mean

  # Report the sinks of both levels
  set top_mean [top_register_mean]
  puts [format "top registers: mean %.1f ps at SS" $top_mean]
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    set arrival [pin_arrival $inst_name/$pin_name]
    if {$kind eq "partition"} {
      puts [format "%-28s pin %7.1f  registers %7.1f ps" $inst_name $arrival [expr {$arrival + $partition_latency}]]
    } else {
      puts [format "%-28s clock pin %7.1f ps, %+.1f ps from the top registers" $inst_name $arrival [expr {$arrival - $top_mean}]]
    }
  }
}

# Add or take out root delay buffers until both levels sit at the planned mean
proc adjust_root {block held partition_latency target_mean} {
  for {set round 0} {$round < 4} {incr round} {
    set all_mean [mclk_mean_both_levels $block $held $partition_latency]
    puts [format "mclk registers of both levels: mean %.1f ps at SS (late)" $all_mean]
    if {abs($all_mean - $target_mean) < 17.0} {
      return
    }
    if {$all_mean < $target_mean} {
      delay_pin_to $block clock_root_delay A [expr {[pin_arrival clock_root_delay/A] + $target_mean - $all_mean}] root
    } else {
      remove_last_delay $block clock_root_delay A
    }
    settle_placement
  }
}

proc top_register_mean {} {
  return [dict get [clock_pin_arrivals mclk SS] mean]
}

# Legalize the new buffers and time again
proc settle_placement {} {
  detailed_placement
  estimate_parasitics -placement
}

# Take out the delay buffer right in front of a pin
proc remove_last_delay {block inst_name pin_name} {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
    puts "no delay buffer left in front of $inst_name/$pin_name"
    return
  }
  set input_net [[$driver findITerm A] getNet]
  foreach load [input_iterms $net] {
    $load disconnect
    $load connect $input_net
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
