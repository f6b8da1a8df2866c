# SLVT share of standard cells

set key slvt_share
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
set limit_pct 32.0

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
  return [$chip getBlock]
}

# Skip macros, fill, decap and taps
proc counted {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# Measure one level
proc measure_level {level path} {
  set block [open_block $path]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set slvt_area 0.0
  set flavors [dict create]
  foreach inst [$block getInsts] {
    if {![counted $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    regexp {_([A-Z]+)$} [$master getName] -> flavor
    dict incr flavors $flavor
    if {[string match *_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $area}]
    }
  }
  if {$cells == 0} {
    cannot_judge "$level has no standard cells in $path"
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts "$::key: $level from $path"
  puts [format "  %d of %d cells are SLVT, %.2f%% (limit %.0f%%), %.1f%% of the cell area" \
    $slvt $cells $share $::limit_pct [expr {100.0 * $slvt_area / $cell_area}]]
  puts "  cells by flavor: $flavors (fill, decap and taps left out)"
  return $share
}

# Judge both levels
proc judge {paths} {
  set failed 0
  set details {}
  foreach level {pbm_port saar_pbm} {
    set share [measure_level $level [dict get $paths $level]]
    if {$share > $::limit_pct} {
      set failed 1
    }
    lappend details [format "%s %.2f%%" $level $share]
  }
  verdict [expr {$failed ? "FAIL" : "PASS"}] \
    "SLVT cells [join $details {, }] (limit [format %.0f $::limit_pct]% of cells)"
  return $failed
}

# Swap partition cells to SLVT
proc run_self_test {} {
  global root port_db top_db result_dir limit_pct
  set scratch [setting SELF_TEST_DIR $root/build/layoutchk/slvt_share_selftest]
  file mkdir $scratch
  set result_dir $scratch
  set block [open_block $port_db]
  set db [[$block getChip] getDb]
  set cells {}
  set slvt 0
  foreach inst [$block getInsts] {
    if {[counted $inst]} {
      lappend cells $inst
      if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
      }
    }
  }
  set needed [expr {int(ceil(($limit_pct + 1.0) / 100.0 * [llength $cells])) - $slvt}]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $needed} {
      break
    }
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(R|L)$} $name -> base]} {
      continue
    }
    set twin [$db findMaster ${base}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  if {$swapped < $needed} {
    cannot_judge "self-test swapped $swapped cells, needs $needed"
  }
  set bad $scratch/pbm_port.odb
  odb::write_db $db $bad
  puts "self-test: $swapped partition cells moved to SLVT in $bad"
  if {[judge [dict create pbm_port $bad saar_pbm $top_db]]} {
    puts "self-test: the check failed on the SLVT-heavy partition, as it must"
    exit 0
  }
  puts "self-test: the check passed the SLVT-heavy partition"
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
