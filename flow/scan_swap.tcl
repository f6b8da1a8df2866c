# Scan flop swap

source [file dirname [info script]]/common.tcl

read_physical_views
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/reports

# Count the synthesized cells by kind
proc count_cells {block} {
  set counts [dict create all 0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 ties 0 logic 0 slvt 0 macros 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    dict incr counts all
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    } elseif {[regexp {^(DHL|DLL)} $name]} {
      dict incr counts latches
    } elseif {[string match ICG* $name]} {
      dict incr counts clock_gates
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } elseif {[string match INV* $name]} {
      dict incr counts inverters
    } elseif {[string match TIE* $name]} {
      dict incr counts ties
    } else {
      dict incr counts logic
    }
  }
  return $counts
}

# Sum the standard-cell area
proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Record the synthesized counts
set counts [count_cells $block]
set report [open $build/reports/synth_cells.txt w]
puts $report "design $design"
dict for {kind count} $counts {
  puts $report [format "%-12s %7d" $kind $count]
}
puts $report [format "%-12s %7.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts all]}]]
puts $report [format "%-12s %9.1f um2" cell_area [cell_area $block]]
close $report
puts [exec cat $build/reports/synth_cells.txt]

# Find the scan enable and a low tie for the scan inputs
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en net not found"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $scan_low

# Replace every DFFHQN by the SDFH of the same drive and flavor
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${inst_name}_old
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_low
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Keep the tie net whole until the chains are stitched
set_dont_touch [get_nets scan_si_low]

# Check that no plain flop with QN is left
set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "$left DFFHQN flops were not swapped"
}

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped_flops $swapped"
puts $report [format "cell_area %.1f um2" [cell_area $block]]
close $report

write_verilog $build/1_scan.v
save_stage 1_scan
