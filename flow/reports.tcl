# Stage reports

# Standard-cell, tap and macro areas in um2
proc area_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set taps 0.0
  set macros 0.0
  set partitions 0.0
  set count 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] && [$master getName] eq "pbm_port"} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {($cells + $taps + $macros) / ($core_area - $partitions)}]
  return [dict create cells $cells taps $taps macros $macros partitions $partitions count $count \
    slvt $slvt core $core_area utilization $utilization]
}

# Ratio of placed cell area to free area in bins, as a text map north up
proc density_map {block bin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {round($bin_um * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set rows [expr {int(ceil(double([$core dy]) / $bin))}]
  set used [dict create]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set is_macro [[$inst getMaster] isBlock]
    set column_low [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]
    set column_high [expr {min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)}]
    set row_low [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]
    set row_high [expr {min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)}]
    for {set column $column_low} {$column <= $column_high} {incr column} {
      for {set row $row_low} {$row <= $row_high} {incr row} {
        set x_low [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
        set x_high [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
        set y_low [expr {max([$box yMin], [$core yMin] + $row * $bin)}]
        set y_high [expr {min([$box yMax], [$core yMin] + ($row + 1) * $bin)}]
        set overlap [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
        if {$overlap <= 0} {
          continue
        }
        set key "$column,$row"
        if {$is_macro} {
          set previous [expr {[dict exists $blocked $key] ? [dict get $blocked $key] : 0.0}]
          dict set blocked $key [expr {$previous + $overlap}]
        } else {
          set previous [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
          dict set used $key [expr {$previous + $overlap}]
        }
      }
    }
  }
  set lines [list "density in ${bin_um} um bins, percent of free area (## = macro), north up"]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
      set key "$column,$row"
      set free [expr {double($bin) * $bin - ([dict exists $blocked $key] ? [dict get $blocked $key] : 0)}]
      if {$free < 0.1 * $bin * $bin} {
        append line " ##"
      } else {
        set fill [expr {([dict exists $used $key] ? [dict get $used $key] : 0) / $free}]
        append line [format " %2d" [expr {min(99, round(100 * $fill))}]]
      }
    }
    lappend lines $line
  }
  return [join $lines "\n"]
}

# Timing, area and density of a stage
proc write_stage_reports {block stage} {
  global build design
  file mkdir $build/reports
  set prefix $build/reports/$stage

  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.paths_max.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $prefix.endpoints_max.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $prefix.paths_min.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

  set figures [area_figures $block]
  set report [open $prefix.summary.rpt w]
  puts $report "design $design, stage $stage, slow corner (ps)"
  puts $report "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $report "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  puts $report "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
  puts $report [format "standard_cells %d" [dict get $figures count]]
  puts $report [format "utilization_pct %.1f" [expr {100 * [dict get $figures utilization]}]]
  puts $report [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $figures slvt] / [dict get $figures count]}]]
  puts $report [format "cell_area_um2 %.1f" [dict get $figures cells]]
  puts $report [format "tap_area_um2 %.1f" [dict get $figures taps]]
  puts $report [format "macro_area_um2 %.1f" [dict get $figures macros]]
  puts $report [format "partition_area_um2 %.1f" [dict get $figures partitions]]
  puts $report [format "core_area_um2 %.1f" [dict get $figures core]]

  # Report again without scan_en
  # Both sign-off modes hold scan_en by case analysis, while the flow constraints leave it free, so its
  # fan-out paths are listed apart from the functional ones. This exception lives in this session only.
  set_false_path -from [get_ports scan_en]
  puts $report "setup_wns_without_scan_en [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $report "setup_tns_without_scan_en [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.paths_max_without_scan_en.rpt
  report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 1 > $prefix.endpoints_max_without_scan_en.rpt

  puts $report [density_map $block 5.0]
  close $report
  puts [exec cat $prefix.summary.rpt]
}
