# Top mclk balancing

set ::clock_delay_count 0
set ::gate_count 0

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

# Registers behind a clock gate, found by following its output through the tree's buffers
# Each is given as {instance pin}, with the database's instance name.
proc gated_register_pins {inst} {
  set pins {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[string match SDFH* $master] || [string match DLL* $master]} {
        lappend pins [list [$load getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# The timer's pin for a database instance and pin name
# The database escapes the brackets in its names and the timer's names have none, while a bracket in a
# pattern reads as a bus index, so the pins are found by their cells' exact names.
proc timer_pin {inst_name pin_name} {
  set plain [string map {\\ ""} $inst_name]
  if {![dict exists $::timer_cells $plain]} {
    error "no timer cell for $inst_name"
  }
  return [get_pins -of_objects [dict get $::timer_cells $plain] -filter "lib_pin_name == $pin_name"]
}
proc index_timer_cells {} {
  set ::timer_cells [dict create]
  foreach cell [get_cells -hierarchical *] {
    dict set ::timer_cells [get_full_name $cell] $cell
  }
}

proc mean_arrival_of {pins} {
  set sum 0.0
  foreach entry $pins {
    set sum [expr {$sum + [get_property [timer_pin {*}$entry] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Hang each clock gate earlier in the tree by the lateness of its registers
# The tree builder balances the branch behind a gate coarsely against the free branches: the gates' 256
# registers each came out up to 95 ps after the others, which cost hold wherever a free register feeds a
# gated one. Each gate moves up the tree, past the buffers that lead to it, to a net early enough, and
# delay buffers then bring it to the arrival that puts its registers at the free registers' mean.
proc pull_gated_branches {block} {
  index_timer_cells
  set gated [dict create]
  set gated_names [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pins [gated_register_pins $inst]
      dict set gated [$inst getName] $pins
      foreach entry $pins {
        dict set gated_names [string map {\\ ""} [join $entry /]] 1
      }
    }
  }
  set free {}
  foreach pin [all_registers -clock mclk -clock_pins] {
    set cell_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell_name] || $cell_name eq "pbm_port"} {
      continue
    }
    if {![dict exists $gated_names [get_full_name $pin]]} {
      lappend free $pin
    }
  }
  set free_mean [dict get [arrival_figures_of $free arrival_max_rise] mean]
  puts [format "free registers: %d, mean %.1f ps at SS; gated: %d" [llength $free] $free_mean [dict size $gated_names]]

  # Move each late gate up the tree
  set targets [dict create]
  dict for {name pins} $gated {
    if {[llength $pins] == 0} {
      continue
    }
    set excess [expr {[mean_arrival_of $pins] - $free_mean}]
    if {$excess < 15.0} {
      puts [format "%-52s registers %+.1f ps, left" $name $excess]
      continue
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    set target [expr {[get_property [timer_pin $name CLK] arrival_max_rise] - $excess}]
    set net [$clock_pin getNet]
    while {1} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {[get_property [timer_pin [$driver getName] A] arrival_max_rise] <= $target - 25.0} {
        break
      }
    }
    $clock_pin disconnect
    $clock_pin connect $net
    dict set targets $name [list $target $excess [$net getName]]
  }

  # Bring every moved gate to its target with delay buffers, all gates at once in each round
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    index_timer_cells
    set added 0
    dict for {name entry} $targets {
      lassign $entry target
      set gap [expr {$target - 6.0 - [get_property [timer_pin $name CLK] arrival_max_rise]}]
      if {$gap <= 0} {
        continue
      }
      set iterm [[$block findInst $name] findITerm CLK]
      for {set index 0} {$index < max(1, int($gap / 30.0))} {incr index} {
        insert_clock_buffer $block [$iterm getNet] [list $iterm] BUFx4_ASAP7_75t_R \
          "clock_delay_gate_[incr ::gate_count]" [iterm_location $iterm]
        incr added
      }
    }
    puts "gate delay round $round: $added buffers"
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  index_timer_cells
  dict for {name entry} $targets {
    lassign $entry target excess net_name
    set after [expr {[mean_arrival_of [dict get $gated $name]] - $free_mean}]
    puts [format "%-52s registers %+.1f ps, hung on %s, now %+.1f ps" $name $excess $net_name $after]
  }
}

# Balance the top's mclk sinks
# Each partition pin and each SRAM gets its own branch from the root. A partition's branch arrives early by
# the partition's own insertion, an SRAM's about 40 ps before the registers, and a delay at the root brings
# the registers of both levels to the planned mean.
proc balance_top_mclk {block held} {
  # The plan's figures are nominal, midway between the early and the late derated arrival as the port
  # budgets count them, while these reads take the late one, 5% above.
  # The SRAMs lead by 16 ps, not the plan's 40: each branch is trimmed to within 15 ps of its target in
  # steps of one delay buffer (about 34 ps), and on the routed top of commit 4d1a243 they spread over
  # 51.9 ps, so that the earliest SRAM (u_desc.u_dram3) opened a 102.9 ps window at FF against 100.
  # With a lead of 32 ps the earliest SRAM (u_retbuf.u_bank1_ram2) still opened a 108.1 ps window at SS
  # (sign-off of commit 019f7f0, checks/clock_tree.tcl), with the SRAMs 25.9 ps early on average; the
  # SRAM inputs' hold that the smaller lead leaves to the clock is repaired with buffers.
  set target_mean [expr {590.0 * 1.05}]
  set sram_lead [expr {16.0 * 1.05}]
  set root_net [$block findNet mclk]
  pull_gated_branches $block
  settle_placement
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
  lag_late_registers $block capture 15.0 -from [get_ports mc_* -filter "direction == input"]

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

# Clock late the registers whose inputs miss where their outputs have time to spare
# mc_cmd_ready arrives 450 ps into the cycle and reaches the command registers through their load enable
# and the matcher's read queue through its pop. On the routed top of the RTL of commit 9b6b49c the command
# registers were the 59 setup misses (-20.5 ps at SS, clocked 88 ps before the input's reference), and the
# sixteen-entry read queue of 2759e6b adds its own misses there. Each register on the paths chosen (by the
# options given to find_timing_paths) whose worst input slack is under the margin hangs behind one or two
# delay buffers (about 36 ps each) on its own leaf, as far as its output slack allows with the same
# margin. The tree does this for the controller's inputs, and the setup stage again for every endpoint
# that its repair left. The hold that this costs is repaired after the tree.
proc lag_late_registers {block tag margin args} {
  set step 36.0
  set cells [dict create]
  foreach path [find_timing_paths {*}$args -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    if {[string match SDFH* [get_property $cell ref_name]]} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set groups [dict create]
  set lagged {}
  set counts {0 0 0}
  dict for {name cell} $cells {
    set input_slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] ne "CLK"} {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $input_slack} {
          set input_slack $slack
        }
      }
    }
    set output_slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
    if {$output_slack eq "INF"} {
      set output_slack 1e9
    }
    set buffers 0
    while {$buffers < 2 && $input_slack + $buffers * $step < $margin && \
        $output_slack - ($buffers + 1) * $step >= $margin} {
      incr buffers
    }
    lset counts $buffers [expr {[lindex $counts $buffers] + 1}]
    if {$buffers == 0} {
      continue
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    dict lappend groups [list [[$iterm getNet] getName] $buffers] $iterm
    lappend lagged [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  }
  puts [format "late registers (%s): %d found, %d left, %d behind one buffer, %d behind two" \
    $tag [dict size $cells] {*}$counts]
  if {[llength $lagged] == 0} {
    return
  }
  set before [dict get [arrival_figures_of $lagged arrival_max_rise] mean]

  # Hang each leaf's registers of one lag behind their own chain of delay buffers
  dict for {key iterms} $groups {
    lassign $key net_name buffers
    set net [[lindex $iterms 0] getNet]
    set location [iterm_location [lindex $iterms 0]]
    for {set index 0} {$index < $buffers} {incr index} {
      set buffer [insert_clock_buffer $block $net $iterms BUFx4_ASAP7_75t_R \
        "clock_delay_${tag}_[incr ::clock_delay_count]" $location]
      set net [[$buffer findITerm Y] getNet]
    }
  }
  settle_placement
  set after [dict get [arrival_figures_of $lagged arrival_max_rise] mean]
  puts [format "lagged registers (%s): mean clock %.1f ps at SS, %.1f before" $tag $after $before]
}
