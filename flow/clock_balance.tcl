# Clock arrival reports and mclk balancing

# Arrival figures of one clock's register and latch clock pins, macros aside
# SS reads the latest arrival, FF the earliest, since both corners are loaded.
proc clock_pin_arrivals {clock corner} {
  set property [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fakeram* $cell_name] && $cell_name ne "pbm_port"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    return ""
  }
  return [arrival_figures_of $pins $property]
}

proc arrival_figures_of {pins property} {
  set sum 0.0
  set least 1e9
  set greatest -1e9
  foreach pin $pins {
    set arrival [get_property $pin $property]
    set sum [expr {$sum + $arrival}]
    set least [expr {min($least, $arrival)}]
    set greatest [expr {max($greatest, $arrival)}]
  }
  return [dict create mean [expr {$sum / [llength $pins]}] min $least max $greatest count [llength $pins]]
}

# Print and record each functional clock's register arrivals
proc report_clock_arrivals {corner} {
  global build
  set report [open $build/reports/clock_arrivals_$corner.txt w]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    if {$name eq "test_clk"} {
      continue
    }
    set figures [clock_pin_arrivals $name $corner]
    if {$figures eq ""} {
      continue
    }
    set line [format "%-6s %s registers %6d  mean %7.1f  min %7.1f  max %7.1f  skew %6.1f ps" $name $corner \
      [dict get $figures count] [dict get $figures mean] [dict get $figures min] [dict get $figures max] \
      [expr {[dict get $figures max] - [dict get $figures min]}]]
    puts $line
    puts $report $line
  }
  close $report
}

# Take the SRAM and partition clock pins off a clock net
proc hold_macro_clock_pins {block clock} {
  set held {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
      set iterm [$inst findITerm clk]
      lappend held [list [$inst getName] [[$iterm getMTerm] getName] sram]
    } elseif {$master eq "pbm_port"} {
      set iterm [$inst findITerm $clock]
      lappend held [list [$inst getName] $clock partition]
    } else {
      continue
    }
    if {[[$iterm getNet] getName] ne $clock} {
      error "[$inst getName] is not on $clock"
    }
    $iterm disconnect
  }
  puts "took [llength $held] macro clock pins off $clock"
  return $held
}

# Add a buffer between a net and some of its loads
proc insert_clock_buffer {block net loads master name location} {
  set db [ord::get_db]
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign $location x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set origin [[$iterm getInst] getLocation]
        return [list [expr {[lindex $origin 0] + [$shape xMin]}] [expr {[lindex $origin 1] + [$shape yMin]}]]
      }
    }
  }
  return [list [$box xMin] [$box yMin]]
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the partition's own mclk insertion at SS from its views
proc partition_latency {} {
  global port_views
  set file [open $port_views/pbm_port_clock.txt]
  set latency ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^mclk +SS .*mean +([-0-9.]+)} $line -> value]} {
      set latency $value
    }
  }
  close $file
  if {$latency eq ""} {
    error "no mclk SS latency in $port_views/pbm_port_clock.txt"
  }
  return $latency
}

proc pin_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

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
      insert_clock_buffer $block [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_R \
        "clock_delay_${tag}_[incr step]" [iterm_location $iterm]
    }
    estimate_parasitics -placement
    if {$step > 60} {
      error "$inst_name/$pin_name did not reach $target ps"
    }
  }
  return $step
}

# Run a repeated branch from a net to a pin
proc clock_branch {block net iterm from tag} {
  lassign [iterm_location $iterm] x_pin y_pin
  lassign $from x_from y_from
  set distance [expr {abs($x_pin - $x_from) + abs($y_pin - $y_from)}]
  set stages [expr {max(1, int(ceil($distance / 60000.0)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x_from + ($x_pin - $x_from) * $stage / $stages}]
    set y [expr {$y_from + ($y_pin - $y_from) * $stage / $stages}]
    set buffer [insert_clock_buffer $block $net {} BUFx12_ASAP7_75t_L "clock_${tag}_$stage" [list $x $y]]
    set net [[$buffer findITerm Y] getNet]
  }
  $iterm connect $net
}

# Balance the top's mclk sinks
# Each partition pin and each SRAM gets its own branch from the root. A partition's branch arrives early by
# the partition's own insertion, an SRAM's about 40 ps before the registers, and a delay at the root brings
# the registers of both levels to the planned mean.
proc balance_top_mclk {block held} {
  set target_mean 590.0
  set sram_lead 40.0
  set root_net [$block findNet mclk]
  set partition_latency [partition_latency]
  puts [format "partition mclk insertion %.1f ps at SS" $partition_latency]

  # Move the register tree behind a net of its own
  set tree_loads [input_iterms $root_net]
  set port_box [[lindex [$root_net getBTerms] 0] getBBox]
  set root_location [list [$port_box xMin] [$port_box yMin]]
  set tree_buffer [insert_clock_buffer $block $root_net $tree_loads BUFx12_ASAP7_75t_L clock_tree_root $root_location]

  # Run a repeated branch from the root to each partition
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "partition"} {
      clock_branch $block $root_net [[$block findInst $inst_name] findITerm $pin_name] $root_location $inst_name
    }
  }
  estimate_parasitics -placement

  # Equalize the registers of both levels
  set top_mean [dict get [clock_pin_arrivals mclk SS] mean]
  set partition_means {}
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "partition"} {
      lappend partition_means [expr {[pin_arrival $inst_name/$pin_name] + $partition_latency}]
    }
  }
  set latest_partition [tcl::mathfunc::max {*}$partition_means]
  puts [format "top registers %.1f ps, partition registers up to %.1f ps" $top_mean $latest_partition]
  if {$latest_partition > $top_mean} {
    delay_pin_to $block clock_tree_root A [expr {[pin_arrival clock_tree_root/A] + $latest_partition - $top_mean}] tree
  }
  set top_mean [dict get [clock_pin_arrivals mclk SS] mean]
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "partition"} {
      delay_pin_to $block $inst_name $pin_name [expr {$top_mean - $partition_latency}] $inst_name
    }
  }

  # Delay the root to the planned mean
  set all_mean [mclk_mean_both_levels $block $held $partition_latency]
  if {$all_mean < $target_mean} {
    insert_clock_buffer $block $root_net [input_iterms $root_net] BUFx12_ASAP7_75t_L clock_root_delay $root_location
    estimate_parasitics -placement
    set all_mean [mclk_mean_both_levels $block $held $partition_latency]
    delay_pin_to $block clock_root_delay A [expr {[pin_arrival clock_root_delay/A] + $target_mean - $all_mean}] root
  }

  # Give each SRAM a branch of its own from the register tree's root
  # Hung inside the register tree, an SRAM's wire slowed the registers on its leaf.
  set top_mean [dict get [clock_pin_arrivals mclk SS] mean]
  set tree_input [[[$block findInst clock_tree_root] findITerm A] getNet]
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "sram"} {
      clock_branch $block $tree_input [[$block findInst $inst_name] findITerm $pin_name] $root_location $inst_name
    }
  }
  estimate_parasitics -placement
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "sram"} {
      delay_pin_to $block $inst_name $pin_name [expr {$top_mean - $sram_lead}] $inst_name
    }
  }

  # Report the sinks of both levels
  set all_mean [mclk_mean_both_levels $block $held $partition_latency]
  puts [format "mclk registers of both levels: mean %.1f ps at SS" $all_mean]
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    set arrival [pin_arrival $inst_name/$pin_name]
    if {$kind eq "partition"} {
      puts [format "%-24s pin %7.1f  registers %7.1f ps" $inst_name $arrival [expr {$arrival + $partition_latency}]]
    } else {
      puts [format "%-24s clock pin %7.1f ps" $inst_name $arrival]
    }
  }
}

# Mean mclk register arrival over the top's registers and the partitions' registers
proc mclk_mean_both_levels {block held partition_latency} {
  global port_views
  set top [clock_pin_arrivals mclk SS]
  set sum [expr {[dict get $top mean] * [dict get $top count]}]
  set count [dict get $top count]
  set partition_registers [partition_register_count]
  foreach entry $held {
    lassign $entry inst_name pin_name kind
    if {$kind eq "partition"} {
      set sum [expr {$sum + ([pin_arrival $inst_name/$pin_name] + $partition_latency) * $partition_registers}]
      incr count $partition_registers
    }
  }
  return [expr {$sum / $count}]
}

proc partition_register_count {} {
  global port_views
  set file [open $port_views/pbm_port_clock.txt]
  set count ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^mclk +SS +registers +([0-9]+)} $line -> value]} {
      set count $value
    }
  }
  close $file
  return $count
}
