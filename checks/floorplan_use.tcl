# Utilization, channels and outline of the final databases

set key floorplan_use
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

# Set targets and bars
# The target band is reported. The verdict uses the plan's wider band, because the clock
# trees, hold buffers and repair after placement add cells to the starting utilization.
set targets {pbm_port 58.0 saar_pbm 52.0}
set target_band 3.0
set fail_band 5.0
set channel_max_um 12.0
set channel_plan_um 8.0
set aspect_plan 1.6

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

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Measure one level
# Own standard cells, taps and SRAMs count, fill and decap do not, and the
# partitions' footprints come off the core.
proc measure_level {level path} {
  set block [open_block $path]
  puts "$::key: $level from $path"
  set cells 0.0
  set taps 0.0
  set srams 0.0
  set partitions 0.0
  set fill 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "pbm_port"} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master isBlock]} {
      set srams [expr {$srams + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill [expr {$fill + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set free [expr {$width * $height - $partitions}]
  if {$free <= 0 || $cells <= 0} {
    cannot_judge "$level has no free core area or no cells in $path"
  }
  set percent [expr {100.0 * ($cells + $taps + $srams) / $free}]
  set target [dict get $::targets $level]
  set deviation [expr {$percent - $target}]
  puts [format "  core %.3f x %.3f um, less partitions %.1f um2, leaves %.1f um2" $width $height $partitions $free]
  puts [format "  cells %.1f, taps %.1f, SRAMs %.1f um2 (fill and decap %.1f um2 left out)" $cells $taps $srams $fill]
  puts [format "  utilization %.2f%%, target %.0f%% +/- %.0f %s, bar %.0f%% +/- %.0f" $percent $target $::target_band \
    [expr {abs($deviation) <= $::target_band ? "met" : "missed"}] $target $::fail_band]
  puts [format "  core aspect %.3f tall to 1 wide (plan about %.1f at the top, reported only)" [expr {$height / $width}] \
    $::aspect_plan]
  set figures [dict create block $block percent $percent aspect [expr {$height / $width}] \
    fails [expr {abs($deviation) > $::fail_band}]]
  return $figures
}

# Measure the partition channels
proc measure_channels {block} {
  set boxes {}
  foreach index {0 1 2 3} {
    set inst [$block findInst u_port$index]
    if {$inst eq "NULL"} {
      cannot_judge "u_port$index not found at the top"
    }
    set box [$inst getBBox]
    lappend boxes [list [um [$box yMin]] [um [$box yMax]] u_port$index]
  }
  set boxes [lsort -real -decreasing -index 0 $boxes]
  set channels {}
  foreach upper [lrange $boxes 0 2] lower [lrange $boxes 1 3] {
    set gap [expr {[lindex $upper 0] - [lindex $lower 1]}]
    set ok [expr {$gap > 0 && $gap <= $::channel_max_um}]
    puts [format "  channel %s to %s: %.2f um (planned %.0f, at most %.0f)%s" [lindex $upper 2] [lindex $lower 2] \
      $gap $::channel_plan_um $::channel_max_um [expr {$ok ? "" : ", too wide"}]]
    lappend channels [list $gap $ok]
  }
  return $channels
}

# Judge both levels
proc judge {paths} {
  set failures {}
  set port [measure_level pbm_port [dict get $paths pbm_port]]
  set top [measure_level saar_pbm [dict get $paths saar_pbm]]
  set channels [measure_channels [dict get $top block]]
  foreach level {pbm_port saar_pbm} figures [list $port $top] {
    if {[dict get $figures fails]} {
      lappend failures "$level utilization"
    }
  }
  set gaps {}
  foreach channel $channels {
    lassign $channel gap ok
    lappend gaps [format %.2f $gap]
    if {!$ok} {
      lappend failures "channel [format %.2f $gap] um"
    }
  }
  set port_text [format "pbm_port %.1f%% (%.0f +/- %.0f)" [dict get $port percent] [dict get $::targets pbm_port] $::fail_band]
  set top_text [format "saar_pbm %.1f%% (%.0f +/- %.0f)" [dict get $top percent] [dict get $::targets saar_pbm] $::fail_band]
  set detail [format "utilization %s, %s, channels %s um (at most %.0f), top aspect %.2f" $port_text $top_text \
    [join $gaps /] $::channel_max_um [dict get $top aspect]]
  verdict [expr {[llength $failures] > 0 ? "FAIL" : "PASS"}] $detail
  return $failures
}

# Crowd the partition and widen a channel
proc run_self_test {} {
  global root port_db top_db result_dir
  set scratch [setting SELF_TEST_DIR $root/build/layoutchk/floorplan_use_selftest]
  file mkdir $scratch
  set result_dir $scratch

  # Add cells worth 8% of the partition core
  set block [open_block $port_db]
  set db [[$block getChip] getDb]
  set master [$db findMaster BUFx24_ASAP7_75t_R]
  set core [$block getCoreArea]
  set extra [expr {int(0.08 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
  for {set index 0} {$index < $extra} {incr index} {
    set inst [odb::dbInst_create $block $master crowd_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
  set bad_port $scratch/pbm_port.odb
  odb::write_db $db $bad_port
  puts "self-test: $extra extra cells in $bad_port"

  # Move u_port2 6 um south
  set block [open_block $top_db]
  set db [[$block getChip] getDb]
  set inst [$block findInst u_port2]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - round(6.0 * $::dbu)}]
  set bad_top $scratch/saar_pbm.odb
  odb::write_db $db $bad_top
  puts "self-test: u_port2 moved 6 um south in $bad_top"

  set failures [judge [dict create pbm_port $bad_port saar_pbm $bad_top]]
  set caught [expr {"pbm_port utilization" in $failures && [llength [lsearch -all $failures channel*]] == 1}]
  if {$caught} {
    puts "self-test: the check failed on the crowded partition and the wide channel, as it must"
    exit 0
  }
  puts "self-test: the check missed a fault, failures: $failures"
  exit 1
}

if {$self_test} {
  set status [catch {run_self_test} message]
} else {
  file delete -force $result_dir/$key.result
  set status [catch {judge [dict create pbm_port $port_db saar_pbm $top_db]} message]
}
if {$status} {
  cannot_judge $message
}
