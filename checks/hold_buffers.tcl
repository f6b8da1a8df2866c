# Hold-buffer area by cause

set key hold_buffers
set root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set result_dir [setting RESULT_DIR $root/build/checks]
set port_db [setting PORT_DB $root/build/pbm_port/6_final.odb]
set top_db [setting TOP_DB $root/build/saar_pbm/6_final.odb]
set self_test [setting SELF_TEST 0]
set allow_unrouted [expr {[setting ALLOW_UNROUTED 0] || $self_test ne "0"}]
set limits {pbm_port 8.0 saar_pbm 10.0}
set causes {cross-domain macro scan other}

# Stop a forward trace after this many pins and list the buffer as incomplete.
set trace_budget 5000

proc cannot_judge {reason} {
  puts "$::key: cannot judge: $reason"
  exit 2
}

proc verdict {state detail} {
  file mkdir $::result_dir
  set line "RESULT $::key $state $detail"
  puts $line
  set file [open $::result_dir/$::key.result w]
  puts $file $line
  close $file
}

proc open_block {path} {
  if {![file exists $path]} {
    cannot_judge "missing database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    cannot_judge "no design in $path"
  }
  set block [$chip getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

proc area_um2 {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc is_state {master} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]
}

proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold(_mend_)?[0-9]+$} [$inst getName]]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Map a port to its clock
proc port_clock {name} {
  if {[regexp {^(mclk|pclk[0-3]?|rclk|scan_.*)$} $name]} {
    return ""
  }
  if {[regexp {^mac([0-3])_} $name -> port] || [regexp {^prst([0-3])_n$} $name -> port]} {
    return pclk$port
  }
  if {[regexp {^(mac_|prst_n$)} $name]} {
    return pclk
  }
  if {[regexp {^(rring_|rrst_n$)} $name]} {
    return rclk
  }
  return mclk
}

# Trace a clock net to its port
proc clock_of {net {depth 0}} {
  if {$net eq "NULL" || $depth > 64} {
    return unknown
  }
  set id [$net getId]
  if {[info exists ::clock_memo($id)]} {
    return $::clock_memo($id)
  }
  set clock unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set clock [$bterm getName]
    }
  }
  set source [driver $net]
  if {$clock eq "unknown" && $source ne "NULL"} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set clock [clock_of [pin_net $inst CLK] [expr {$depth + 1}]]
    } elseif {![$master isBlock] && ![is_state $master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set clock [clock_of [$iterm getNet] [expr {$depth + 1}]]
          if {$clock ne "unknown"} {
            break
          }
        }
      }
    }
  }
  set ::clock_memo($id) $clock
  return $clock
}

# Find the clock of a block output
proc block_pin_clock {inst pin} {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    return [clock_of [pin_net $inst clk]]
  }
  if {[string match scan_* $pin]} {
    return ""
  }
  if {[string match rring_* $pin]} {
    return [clock_of [pin_net $inst rclk]]
  }
  if {[string match mac_* $pin]} {
    return [clock_of [pin_net $inst pclk]]
  }
  return [clock_of [pin_net $inst mclk]]
}

# Collect the launching clocks of a cone
proc launch_clocks {net} {
  set id [$net getId]
  if {[info exists ::launch_memo($id)]} {
    return $::launch_memo($id)
  }
  set ::launch_memo($id) {}
  set clocks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend clocks [port_clock [$bterm getName]]
    }
  }
  set source [driver $net]
  if {$source ne "NULL"} {
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend clocks [block_pin_clock $inst [[$source getMTerm] getName]]
    } elseif {[string match ICG* [$master getName]]} {
    } elseif {[is_state $master]} {
      lappend clocks [clock_of [pin_net $inst CLK]]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend clocks {*}[launch_clocks [$iterm getNet]]
        }
      }
    }
  }
  set clocks [lsort -unique [lsearch -all -inline -not -exact $clocks ""]]
  set ::launch_memo($id) $clocks
  return $clocks
}

# Classify one hold buffer
# The trace passes buffers and logic gates. A register sink counts as cross-domain when the
# buffer's own fan-in holds a launching clock other than the register's clock.
proc buffer_cause {buffer} {
  set launch [launch_clocks [pin_net $buffer A]]
  set found {}
  set queue [list [pin_net $buffer Y]]
  set seen [dict create]
  set pins 0
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend found [expr {[string match scan_* [$bterm getName]] ? "scan" : "other"}]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[incr pins] > $::trace_budget} {
        return [list [lindex [cause_order $found] 0] incomplete]
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [expr {[string match scan_* $pin] ? "scan" : "macro"}]
      } elseif {[is_state $master]} {
        if {$pin in {SI SE} || ([string match DLL* [$master getName]] && $pin eq "D")} {
          lappend found scan
        } elseif {$pin eq "CLK"} {
          lappend found other
        } else {
          set capture [clock_of [pin_net $inst CLK]]
          set foreign [lsearch -all -inline -not -exact $launch $capture]
          lappend found [expr {[llength $foreign] > 0 ? "cross-domain" : "other"}]
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list [lindex [cause_order $found] 0] complete]
}

# Order causes by precedence
proc cause_order {found} {
  set ordered {}
  foreach cause $::causes {
    if {$cause in $found} {
      lappend ordered $cause
    }
  }
  return [concat $ordered other]
}

# Measure one level
proc measure_level {level path} {
  return [measure_block $level [open_block $path] $path]
}

proc measure_block {level block path} {
  array unset ::clock_memo
  array unset ::launch_memo
  puts "$::key: $level from $path ([$block getName])"

  # Refuse a database from before hold repair
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed && !$::allow_unrouted} {
    cannot_judge "$path is not routed, so hold repair has not run on it (ALLOW_UNROUTED=1 measures it anyway)"
  }
  if {!$routed} {
    puts "  the database is not routed, so its hold buffers are not the final ones"
  }
  set cell_area 0.0
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set cell_area [expr {$cell_area + [area_um2 $master]}]
    if {[is_hold_buffer $inst]} {
      lappend buffers $inst
    }
  }
  if {$cell_area <= 0} {
    cannot_judge "$level has no standard cells"
  }
  set figures [dict create cell_area $cell_area incomplete 0]
  foreach cause $::causes {
    dict set figures $cause [dict create count 0 area 0.0 names {}]
  }
  foreach buffer $buffers {
    lassign [buffer_cause $buffer] cause trace
    if {$trace eq "incomplete"} {
      dict incr figures incomplete
    }
    dict with figures $cause {
      incr count
      set area [expr {$area + [area_um2 [$buffer getMaster]]}]
      lappend names [$buffer getName]
    }
  }
  set total 0.0
  puts [format "  cell area %.1f um2 (fill, decap and taps left out), %d hold buffers" $cell_area [llength $buffers]]
  puts [format "  %-13s %6s %10s %8s" cause count area_um2 share]
  foreach cause $::causes {
    set count [dict get $figures $cause count]
    set area [dict get $figures $cause area]
    set total [expr {$total + $area}]
    puts [format "  %-13s %6d %10.2f %7.2f%%" $cause $count $area [expr {100.0 * $area / $cell_area}]]
  }
  set share [expr {100.0 * $total / $cell_area}]
  puts [format "  %-13s %6d %10.2f %7.2f%% (limit %.0f%%)" total [llength $buffers] $total $share \
    [dict get $::limits $level]]
  if {[dict get $figures incomplete] > 0} {
    puts "  [dict get $figures incomplete] buffers reach more than $::trace_budget pins, classified by the pins seen"
  }
  dict set figures share $share
  return $figures
}

# Judge both levels
proc judge {paths} {
  set failed 0
  set details {}
  set all {}
  foreach level {pbm_port saar_pbm} {
    set figures [measure_level $level [dict get $paths $level]]
    dict set all $level $figures
    set share [dict get $figures share]
    set limit [dict get $::limits $level]
    if {$share > $limit} {
      set failed 1
    }
    lappend details [format "%s %.2f%%" $level $share]
  }
  set limits_text [format "limits %.0f%% and %.0f%% of cell area" {*}[dict values $::limits]]
  verdict [expr {$failed ? "FAIL" : "PASS"}] "hold buffers [join $details {, }] ($limits_text)"
  return $all
}

# Plant a hold-named buffer
proc plant {block master sink} {
  incr ::planted_index
  set name hold[expr {900000 + $::planted_index}]
  set net [$sink getNet]
  $net setDoNotTouch 0
  set inst [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $sink disconnect
  $sink connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  set location [[$sink getInst] getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# Pick sink pins of one kind
proc pick_sinks {block kind count} {
  set picked {}
  foreach inst [$block getInsts] {
    if {[llength $picked] >= $count} {
      break
    }
    set master [$inst getMaster]
    switch $kind {
      macro {
        if {[string match fakeram* [$master getName]]} {
          foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ne "clk" && [$iterm getNet] ne "NULL" && [llength $picked] < $count} {
              lappend picked $iterm
            }
          }
        }
      }
      scan {
        if {[string match SDF* [$master getName]] && [pin_net $inst SI] ne "NULL"} {
          lappend picked [$inst findITerm SI]
        }
      }
      cross-domain -
      other {
        if {![string match SDF* [$master getName]] || [pin_net $inst D] eq "NULL"} {
          continue
        }
        set capture [clock_of [pin_net $inst CLK]]
        set launch [launch_clocks [pin_net $inst D]]
        if {$capture eq "unknown" || [llength $launch] == 0} {
          continue
        }
        set foreign [llength [lsearch -all -inline -not -exact $launch $capture]]
        if {($kind eq "cross-domain") == ($foreign > 0)} {
          lappend picked [$inst findITerm D]
        }
      }
    }
  }
  if {[llength $picked] < $count} {
    cannot_judge "self-test found [llength $picked] $kind sinks, needs $count"
  }
  return $picked
}

# Plant buffers of every cause
# The partition gets enough of them to break its limit, the top a few of each cause. A routed database
# already has hold buffers, so each cause must come out at its count before planting plus the planted.
proc run_self_test {} {
  global root port_db top_db limits result_dir planted_index
  set scratch [setting SELF_TEST_DIR $root/build/layoutchk/hold_buffers_selftest]
  file mkdir $scratch
  set result_dir $scratch
  set plan [dict create \
    pbm_port {cross-domain 16 macro 0 scan 16 other 1100} \
    saar_pbm {cross-domain 16 macro 16 scan 16 other 16}]
  set paths [dict create]
  set before [dict create]
  set planted_index 0
  foreach level {pbm_port saar_pbm} path [list $port_db $top_db] {
    set block [open_block $path]
    dict set before $level [measure_block $level $block $path]
    array unset ::clock_memo
    array unset ::launch_memo
    set db [[$block getChip] getDb]
    set master [$db findMaster BUFx24_ASAP7_75t_R]
    if {$master eq "NULL"} {
      cannot_judge "self-test needs BUFx24_ASAP7_75t_R in $path"
    }
    set sinks {}
    dict for {kind count} [dict get $plan $level] {
      if {$count > 0} {
        lappend sinks {*}[pick_sinks $block $kind $count]
      }
    }
    foreach sink $sinks {
      plant $block $master $sink
    }
    set bad $scratch/$level.odb
    odb::write_db $db $bad
    puts "self-test: $level with [llength $sinks] planted hold buffers written to $bad"
    dict set paths $level $bad
  }
  set all [judge $paths]
  set missed {}
  foreach level {pbm_port saar_pbm} {
    dict for {kind count} [dict get $plan $level] {
      set expected [expr {[dict get $before $level $kind count] + $count}]
      set seen [dict get $all $level $kind count]
      if {$seen != $expected} {
        lappend missed "$level $kind $seen of $expected"
      }
    }
  }
  set partition_share [dict get $all pbm_port share]
  if {[llength $missed] == 0 && $partition_share > [dict get $limits pbm_port]} {
    puts "self-test: every planted buffer found under its cause and the partition failed, as it must"
    exit 0
  }
  puts "self-test: missed [join $missed {, }]"
  exit 1
}

# Read the fast corner's views of one level
proc read_fast_libraries {level} {
  set platform $::env(PLATFORM_DIR)
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach {kind stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set base $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_FF_nldm_${stamp}.lib
      set found [glob -nocomplain $base $base.gz]
      if {$found eq ""} {
        cannot_judge "missing $base"
      }
      read_liberty [lindex $found 0]
    }
  }
  if {$level eq "saar_pbm"} {
    foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
      read_liberty $platform/lib/NLDM/$sram.lib
    }
    set port_lib [setting PORT_LIB $::root/build/pbm_port/pbm_port_FF.lib]
    if {![file exists $port_lib]} {
      cannot_judge "missing partition view $port_lib"
    }
    read_liberty $port_lib
  }
}

# Find the worst hold slack through a set of buffers
# An unconstrained buffer output reads as a huge slack and is counted apart.
proc worst_hold_slack {names} {
  set worst ""
  set negative 0
  set unconstrained 0
  foreach name $names {
    set pin [get_pins -quiet $name/Y]
    if {$pin eq ""} {
      cannot_judge "the timer has no pin $name/Y"
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr unconstrained
      continue
    }
    if {$slack < 0} {
      incr negative
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $negative $unconstrained]
}

proc git_commit {} {
  if {[catch {exec git -C $::root rev-parse --short HEAD} commit]} {
    return unknown
  }
  if {![catch {exec git -C $::root status --porcelain --untracked-files=no} changes] && $changes ne ""} {
    append commit " with local changes"
  }
  return $commit
}

# Write one level's hold report with the fast corner's slack
# The specification sets one limit a level and shares it among no causes, so every cause and the
# total are held to the level's whole limit.
proc hold_report {level path spef sdc report} {
  foreach file [list $path $spef $sdc] {
    if {![file exists $file]} {
      cannot_judge "missing $file"
    }
  }
  puts "$::key: loading $path"
  read_db $path
  set ::dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[info exists ::plant_plan]} {
    plant_report_sinks [ord::get_db_block]
  }
  set figures [measure_block $level [ord::get_db_block] $path]

  puts "$::key: timing $level at FF from $sdc and $spef"
  read_fast_libraries $level
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
  report_parasitic_annotation

  set limit [dict get $::limits $level]
  set cell_area [dict get $figures cell_area]
  set lines {}
  lappend lines "Hold buffers of $level by cause"
  lappend lines ""
  lappend lines "database     $path"
  lappend lines "parasitics   $spef"
  lappend lines "constraints  $sdc (func), FF corner, clocks propagated"
  lappend lines "commit       [git_commit]"
  lappend lines [format "cell area    %.1f um2 (fill, decap and taps left out)" $cell_area]
  lappend lines [format "limit        %.0f%% of the cell area, for each cause and for the total" $limit]
  lappend lines ""
  lappend lines [format "%-13s %6s %10s %8s %12s %9s %14s" cause count area_um2 share worst_hold_ps negative unconstrained]
  set over {}
  set total_area 0.0
  set total_count 0
  foreach cause $::causes {
    set count [dict get $figures $cause count]
    set area [dict get $figures $cause area]
    set share [expr {100.0 * $area / $cell_area}]
    lassign [worst_hold_slack [dict get $figures $cause names]] worst negative unconstrained
    set worst_text [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
    lappend lines [format "%-13s %6d %10.2f %7.2f%% %12s %9d %14d" $cause $count $area $share $worst_text $negative $unconstrained]
    if {$share > $limit} {
      lappend over [format "%s %.2f%%" $cause $share]
    }
    set total_area [expr {$total_area + $area}]
    incr total_count $count
  }
  set total_share [expr {100.0 * $total_area / $cell_area}]
  lappend lines [format "%-13s %6d %10.2f %7.2f%%" total $total_count $total_area $total_share]
  if {$total_share > $limit} {
    lappend over [format "total %.2f%%" $total_share]
  }
  if {[dict get $figures incomplete] > 0} {
    lappend lines "[dict get $figures incomplete] buffers reach more than $::trace_budget pins and are classified by the pins seen"
  }
  lappend lines ""
  lappend lines "Slack is the worst hold slack of any path through a buffer's output. It is reported, not judged here."
  set state [expr {[llength $over] > 0 ? "FAIL" : "PASS"}]
  set detail [format "%s hold buffers %.2f%% of cell area (limit %.0f%% each cause and total)" $level $total_share $limit]
  if {[llength $over] > 0} {
    append detail ", over: [join $over {, }]"
  }
  lappend lines "RESULT hold_report $state $detail"
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  puts "$::key: wrote $report"
  return [list $state $over]
}

# Plant scan buffers for the report's self-test
proc plant_report_sinks {block} {
  set db [[$block getChip] getDb]
  set master [$db findMaster BUFx24_ASAP7_75t_R]
  if {$master eq "NULL"} {
    cannot_judge "self-test needs BUFx24_ASAP7_75t_R"
  }
  set ::planted_index 0
  set sinks [pick_sinks $block scan $::plant_plan]
  foreach sink $sinks {
    plant $block $master $sink
  }
  puts "self-test: [llength $sinks] scan hold buffers planted on SI pins"
}

# Show the report failing on one cause
# Enough buffers on SI pins put the scan cause alone above the partition's limit, and the report must
# fail on scan and on the total, and on no other cause.
proc run_report_self_test {} {
  global root port_db
  set scratch [setting SELF_TEST_DIR $root/build/layoutchk/hold_buffers_selftest]
  set ::plant_plan [setting SELF_TEST_PLANTS 1100]
  set spef [setting HOLD_SPEF $root/build/signoff/pbm_port/parasitics/FF.spef]
  set sdc [setting HOLD_SDC $root/constraints/pbm_port.func.sdc]
  lassign [hold_report pbm_port $port_db $spef $sdc $scratch/pbm_port_hold.txt] state over
  set causes_over [lmap entry $over {lindex $entry 0}]
  if {$state eq "FAIL" && "scan" in $causes_over && "total" in $causes_over && [llength $causes_over] == 2} {
    puts "self-test: the report failed on scan and on the total, as it must"
    exit 0
  }
  puts "self-test: report $state, over: $over"
  exit 1
}

set report_level [setting HOLD_LEVEL ""]
if {$self_test eq "cause"} {
  set status [catch {run_report_self_test} message]
} elseif {$self_test} {
  set status [catch {run_self_test} message]
} elseif {$report_level ne ""} {
  set report_db [expr {$report_level eq "pbm_port" ? $port_db : $top_db}]
  set status [catch {
    lassign [hold_report $report_level $report_db $::env(HOLD_SPEF) $::env(HOLD_SDC) $::env(HOLD_REPORT)] state
    exit [expr {$state eq "PASS" ? 0 : 1}]
  } message]
} else {
  file delete -force $result_dir/$key.result
  set status [catch {judge [dict create pbm_port $port_db saar_pbm $top_db]} message]
}
if {$status} {
  cannot_judge $message
}
