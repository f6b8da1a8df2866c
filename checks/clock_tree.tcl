# Flat clock-tree measurement

source [file join [file dirname [info script]] flat_design.tcl]

set key clock_tree
set all_sessions {{func SS} {func FF} {shift SS} {shift FF}}
set functional_clocks {mclk pclk0 pclk1 pclk2 pclk3 rclk}
set sram_count 16

# Clock rise arrival at a pin, midway between its early and late paths
# The early and late derates are 0.95 and 1.05, so the midpoint is close to the arrival without them.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
    give_up "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Count, mean, least and greatest of a list of {pin arrival} pairs
proc figures {pairs} {
  if {![llength $pairs]} {
    return [dict create count 0]
  }
  set sum 0.0
  lassign [lindex $pairs 0] least_pin least
  lassign [lindex $pairs 0] greatest_pin greatest
  foreach pair $pairs {
    lassign $pair pin value
    set sum [expr {$sum + $value}]
    if {$value < $least} {
      set least $value
      set least_pin $pin
    }
    if {$value > $greatest} {
      set greatest $value
      set greatest_pin $pin
    }
  }
  return [dict create count [llength $pairs] mean [expr {$sum / [llength $pairs]}] min $least max $greatest \
    spread [expr {$greatest - $least}] min_pin $least_pin max_pin $greatest_pin]
}

# Name the level that holds a pin
proc level_of {name} {
  if {[regexp {^(u_port[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}

# Every pin of a clock's network, from its sources through buffers and gates to the sinks
proc clock_network_pins {clock} {
  set seen [dict create]
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue $source
    dict set seen [get_full_name $source] $source
  }
  while {[llength $queue]} {
    set next {}
    foreach pin $queue {
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set to [[$edges next] to_pin]
          set name [get_full_name $to]
          if {![dict exists $seen $name] && [sta::is_clock $to]} {
            dict set seen $name $to
            lappend next $to
          }
        }
        $edges finish
      }
    }
    set queue $next
  }
  return $seen
}

# Move one SRAM clock pin behind a chain of buffers
# The edit is made after the parasitics are read, so the new nets have no wires.
proc delay_sram_clock {pin} {
  set name [get_full_name $pin]
  set before [insertion $pin]
  set net [get_full_name [get_nets -of_objects $pin]]
  disconnect_pin $net $pin
  set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  for {set index 0} {$index < 16} {incr index} {
    make_instance clock_self_test_delay$index $cell
    connect_pin $net clock_self_test_delay$index/A
    set net clock_self_test_net$index
    make_net $net
    connect_pin $net clock_self_test_delay$index/Y
  }
  connect_pin $net $pin
  puts [format "self-test: %s moved behind 16 BUFx2_ASAP7_75t_R, arrival %.1f ps before, %.1f ps after" \
    $name $before [insertion $pin]]
}

# Measure one mode at one corner
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  set inputs [level_inputs $corner]
  read_corner_views $corner
  require_picoseconds
  link_flat $inputs

  # Annotate both levels
  if {[development_run]} {
    puts "development run: no parasitics are read, wires have no delay"
    set annotation "none (development run)"
  } else {
    read_flat_parasitics $inputs
    require_annotation
    set annotation "read"
  }
  read_mode_constraints $mode

  # Find the SRAM clock pins
  set sram_pins {}
  set sram_names [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {get_full_name $cell}]
  foreach name [lsort $sram_names] {
    lappend sram_pins [get_pins $name/clk]
  }
  if {[llength $sram_pins] != $sram_count} {
    give_up "found [llength $sram_pins] SRAMs, expected $sram_count"
  }
  if {[setting FLAT_SELF_TEST 0] eq "1" && $mode eq "func"} {
    delay_sram_clock [lindex $sram_pins 0]
  }

  set directory [setting CHECKS_DIR $repository/build/checks]
  file mkdir $directory
  set section [open $directory/clock_tree_${mode}_${corner}.part w]
  puts $section "Mode $mode, corner $corner, parasitics $annotation"
  puts $section ""
  set summary [dict create mode $mode corner $corner annotation $annotation]

  # Measure register insertion per clock and level
  if {$mode eq "func"} {
    puts "measuring register insertion at $corner"
    set clocked 0
    foreach clock $functional_clocks {
      set sources [get_property [get_clocks $clock] sources]
      if {[llength $sources] != 1} {
        give_up "$clock has [llength $sources] sources"
      }
      set root [insertion [lindex $sources 0]]
      set pairs {}
      set late_sum 0.0
      set by_level [dict create]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell] || [string match ICG* $cell]} {
          continue
        }
        set name [get_full_name $pin]
        set pair [list $name [expr {[insertion $pin] - $root}]]
        set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
        lappend pairs $pair
        dict lappend by_level [level_of $name] $pair
      }
      incr clocked [llength $pairs]
      set all [figures $pairs]
      if {[dict get $all count] == 0} {
        give_up "no register is clocked by $clock"
      }
      puts $section "$clock register insertion (ps from the $clock port, midway between early and late arrival)"
      puts $section [format "  arrival at the port %.1f ps" $root]
      puts $section [format "  %-10s %7s %8s %8s %8s %8s" level registers mean min max spread]
      foreach level [lsort [dict keys $by_level]] {
        set part [figures [dict get $by_level $level]]
        puts $section [format "  %-10s %7d %8.1f %8.1f %8.1f %8.1f" $level [dict get $part count] \
          [dict get $part mean] [dict get $part min] [dict get $part max] [dict get $part spread]]
      }
      puts $section [format "  %-10s %7d %8.1f %8.1f %8.1f %8.1f" all [dict get $all count] \
        [dict get $all mean] [dict get $all min] [dict get $all max] [dict get $all spread]]
      set late_mean [expr {$late_sum / [dict get $all count] - [get_property [lindex $sources 0] arrival_max_rise]}]
      puts $section [format "  mean of the late arrivals alone %.1f ps" $late_mean]
      puts $section "  earliest [dict get $all min_pin]"
      puts $section "  latest   [dict get $all max_pin]"
      puts [format "%-6s %6d registers, insertion mean %6.1f min %6.1f max %6.1f skew %6.1f ps" $clock \
        [dict get $all count] [dict get $all mean] [dict get $all min] [dict get $all max] [dict get $all spread]]
      dict set summary ${clock}_count [dict get $all count]
      dict set summary ${clock}_late_mean [format %.1f $late_mean]
      foreach field {mean min max spread} {
        dict set summary ${clock}_$field [format %.1f [dict get $all $field]]
      }

      # Place the SRAMs against the mclk registers
      if {$clock eq "mclk"} {
        set sram_pairs {}
        puts $section "  SRAM clock pins"
        set mclk_network [clock_network_pins [get_clocks mclk]]
        set off_clock 0
        foreach pin $sram_pins {
          set name [get_full_name $pin]
          if {![dict exists $mclk_network $name]} {
            puts $section [format "    %-36s %8s" $name "not on mclk"]
            puts "$name is not on mclk"
            incr off_clock
            continue
          }
          set arrival [expr {[insertion $pin] - $root}]
          lappend sram_pairs [list $name $arrival]
          puts $section [format "    %-36s %8.1f" $name $arrival]
        }
        set srams [figures $sram_pairs]
        set sinks [figures [concat $pairs $sram_pairs]]
        set offset [expr {[dict get $srams mean] - [dict get $all mean]}]
        puts $section [format "  SRAMs      %7d %8.1f %8.1f %8.1f %8.1f" [dict get $srams count] \
          [dict get $srams mean] [dict get $srams min] [dict get $srams max] [dict get $srams spread]]
        puts $section [format "  SRAM offset %.1f ps (SRAM mean less register mean)" $offset]
        puts $section [format "  every sink %7d %8.1f %8.1f %8.1f %8.1f" [dict get $sinks count] \
          [dict get $sinks mean] [dict get $sinks min] [dict get $sinks max] [dict get $sinks spread]]
        puts $section "  window from [dict get $sinks min_pin] to [dict get $sinks max_pin]"
        puts [format "mclk   %6d SRAMs, mean %6.1f ps, offset %6.1f ps, window over every sink %6.1f ps" \
          [dict get $srams count] [dict get $srams mean] $offset [dict get $sinks spread]]
        dict set summary sram_off_clock $off_clock
        dict set summary sram_mean [format %.1f [dict get $srams mean]]
        dict set summary sram_offset [format %.1f $offset]
        dict set summary window [format %.1f [dict get $sinks spread]]
        dict set summary window_min_pin [dict get $sinks min_pin]
        dict set summary window_max_pin [dict get $sinks max_pin]
      }
      puts $section ""
    }

    # Count registers that no clock reaches
    set registers 0
    foreach cell [all_registers -cells] {
      if {![string match fakeram* [get_property $cell ref_name]] && ![string match ICG* [get_property $cell ref_name]]} {
        incr registers
      }
    }
    set unclocked [expr {$registers - $clocked}]
    puts $section "registers on no functional clock: $unclocked"
    puts $section ""
    puts "registers on no functional clock: $unclocked"
    dict set summary unclocked $unclocked
  }

  # Find the worst slew on every clock network
  puts "measuring clock-tree slews in $mode at $corner"
  puts $section "Clock-tree slew in $mode (ps, late, at every driver and load pin of the clock nets)"
  puts $section [format "  %-9s %7s %8s  %s" clock pins worst pin]
  set worst_slew 0.0
  set worst_pin ""
  foreach clock [all_clocks] {
    set pins [clock_network_pins $clock]
    set clock_worst 0.0
    set clock_pin ""
    dict for {name pin} $pins {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_worst} {
        set clock_worst $slew
        set clock_pin $name
      }
    }
    puts $section [format "  %-9s %7d %8.1f  %s" [get_name $clock] [dict size $pins] $clock_worst $clock_pin]
    puts [format "%-9s %7d clock-tree pins, worst slew %6.1f ps at %s" [get_name $clock] [dict size $pins] $clock_worst $clock_pin]
    if {$clock_worst > $worst_slew} {
      set worst_slew $clock_worst
      set worst_pin $clock_pin
    }
  }
  puts $section ""
  close $section
  dict set summary slew [format %.1f $worst_slew]
  dict set summary slew_pin $worst_pin
  puts "SUMMARY $summary"
  exit 0
}

# Prepare the self-test's bad input
# The session moves the first SRAM clock pin behind 16 buffers, far outside the mclk window.
if {[setting FLAT_SELF_TEST 0] eq "1"} {
  set ::env(CHECKS_DIR) $repository/build/flatsta/self_test
  if {[setting FLAT_SESSIONS ""] eq ""} {
    set ::env(FLAT_SESSIONS) func_SS
  }
  puts "self-test: one SRAM clock delayed, results in $::env(CHECKS_DIR)"
}

# Run every session
set sessions [chosen_sessions $all_sessions]
if {[catch {run_sessions [file normalize [info script]] $key $sessions} summaries]} {
  finish $key FAIL "cannot judge: $summaries" 2
}

# Judge each session against the clock plan
# The plan's figures are set for the slow corner. The mean is judged there, and the window and the
# pclk limits at both corners, since a sink outside the window at the fast corner is just as wrong.
set failures {}
set notes {}
set slews {}
dict for {session summary} $summaries {
  lassign $session mode corner
  lappend slews "worst clock-tree slew in $mode at $corner: [dict get $summary slew] ps at [dict get $summary slew_pin]"
  if {$mode ne "func"} {
    continue
  }
  set mean [dict get $summary mclk_mean]
  if {$corner eq "SS" && abs($mean - 590.0) > 25.0} {
    lappend failures "mclk mean $mean ps at $corner outside 590 +/- 25"
  }
  if {[dict get $summary window] > 100.0} {
    lappend failures "mclk window [dict get $summary window] ps at $corner over 100\
      ([dict get $summary window_min_pin] to [dict get $summary window_max_pin])"
  }
  foreach port {0 1 2 3} {
    if {[dict get $summary pclk${port}_max] > 350.0} {
      lappend failures "pclk$port insertion [dict get $summary pclk${port}_max] ps at $corner over 350"
    }
    if {[dict get $summary pclk${port}_spread] > 80.0} {
      lappend failures "pclk$port skew [dict get $summary pclk${port}_spread] ps at $corner over 80"
    }
  }
  if {[dict get $summary sram_off_clock] != 0} {
    lappend failures "[dict get $summary sram_off_clock] SRAM clock pins not on mclk at $corner"
  }
  if {[dict get $summary unclocked] != 0} {
    lappend failures "[dict get $summary unclocked] registers on no functional clock at $corner"
  }
  set pclk_max [tcl::mathfunc::max {*}[lmap port {0 1 2 3} {dict get $summary pclk${port}_max}]]
  set pclk_skew [tcl::mathfunc::max {*}[lmap port {0 1 2 3} {dict get $summary pclk${port}_spread}]]
  lappend notes "$corner: mclk mean $mean ps, window [dict get $summary window] ps, SRAM offset\
    [dict get $summary sram_offset] ps, pclk insertion $pclk_max ps, skew $pclk_skew ps,\
    rclk insertion [dict get $summary rclk_max] ps, skew [dict get $summary rclk_spread] ps"
}

# Gather each corner's report
set directory [setting CHECKS_DIR $repository/build/checks]
foreach corner {SS FF} {
  set parts [lsort [glob -nocomplain $directory/clock_tree_*_$corner.part]]
  if {![llength $parts]} {
    continue
  }
  set report [open $directory/clock_tree_$corner.rpt w]
  set corner_failures [lsearch -all -inline -glob $failures "* at $corner*"]
  puts $report "Flat clock-tree measurement of saar_pbm at $corner"
  puts $report "limits: mclk register mean 590 +/- 25 ps at SS, every mclk sink within 100 ps,\
    pclkN insertion <= 350 ps and skew <= 80 ps"
  puts $report ""
  foreach part $parts {
    set channel [open $part]
    puts -nonewline $report [read $channel]
    close $channel
    file delete $part
  }
  puts $report "Judgement at $corner"
  foreach failure $corner_failures {
    puts $report "  $failure"
  }
  if {![llength $corner_failures]} {
    puts $report "  every limit met"
  }
  close $report
  puts "wrote $directory/clock_tree_$corner.rpt"
}
foreach line [concat $slews $notes] {
  puts $line
}

# Give the result
set figures [join $notes "; "]
if {[development_run]} {
  finish $key FAIL "$figures (development run without parasitics, no judgement)" 2
}
if {[llength $failures]} {
  finish $key FAIL "[join $failures {; }]" 0
}
if {[llength $sessions] != [llength $all_sessions]} {
  finish $key FAIL "$figures (only [llength $sessions] of [llength $all_sessions] sessions run, no judgement)" 2
}
finish $key PASS "$figures; limits mean 590 +/- 25 ps at SS, window 100 ps, pclk 350 ps and 80 ps" 0
