# Join the MAC ports straight to their partitions

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../reports.tcl
load_stage_corners $build/4_repair.odb
propagate_clocks
set block [ord::get_db_block]
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

# Take out the buffers between each MAC port and its partition pin
# Each MAC pin of the top sits on the track of the partition pin that it feeds, and the partition buffers
# the pin itself. The port buffers that placement added had no rows west of the partitions, so they stood
# east of them, and each MAC net crossed its partition twice: global routing overflowed 119,076 times,
# 90% of it in the partitions' column. The nets are kept from further buffering.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}
set buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(mac[0-3]_|prst[0-3]_n$)} $name]} {
    continue
  }
  set net [$bterm getNet]
  lappend port_nets $net
  if {[$bterm getIoType] eq "INPUT"} {
    # Follow single-load buffers forward to the partition pin
    while {1} {
      set loads [net_loads $net]
      if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
      lappend buffers [$inst getName]
      set net [[$inst findITerm Y] getNet]
    }
  } else {
    # Follow buffers back to the partition pin
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![is_buffer [$driver getInst]] || [llength [net_loads $net]] > 0} {
        break
      }
      set inst [$driver getInst]
      lappend buffers [$inst getName]
      set net [[$inst findITerm A] getNet]
      if {[llength [net_loads $net]] != 1} {
        break
      }
    }
  }
  set end [expr {[$bterm getIoType] eq "INPUT" ? [net_loads $net] : [list [net_driver $net]]}]
  foreach iterm $end {
    if {$iterm eq "" || [[[$iterm getInst] getMaster] getName] ne "pbm_port"} {
      error "$name does not reach a partition pin through buffers alone"
    }
  }
}
puts "[llength $port_nets] MAC ports, [llength $buffers] buffers to take out"
if {[llength $buffers] == 0} {
  error "no buffer found on the MAC ports"
}
remove_buffers {*}$buffers
set kept 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(mac[0-3]_|prst[0-3]_n$)} [$bterm getName]]} {
    set net [$bterm getNet]
    if {[llength [$net getITerms]] != 1 || [[[[lindex [$net getITerms] 0] getInst] getMaster] getName] ne "pbm_port"} {
      error "[$bterm getName] is not joined straight to a partition pin"
    }
    $net setDoNotTouch 1
    incr kept
  }
}
puts "$kept MAC ports joined straight to their partition pins"

estimate_parasitics -placement
write_stage_reports $block 4_ports
save_stage 4_ports
