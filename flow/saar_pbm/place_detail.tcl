# Top: repair and detailed placement, then each clock gate among the registers that it drives
#
# The shared stage (flow/place_detail.tcl) repairs, legalizes and saves the placement. Global placement
# leaves the top's clock gates where their enable logic pulls them: in the layout of commit e131bb5,
# 20 of the 21 gates stood more than 20 um from the centre of their registers, and the gate of
# u_desc.g_port[3].u_gather.g_slot[1] about 50 um from its 256 registers. The tree then starts each gated
# branch with a long wire that the tree stage's estimate does not see; that branch reached 699.2 ps at
# SS against a 615 ps mean in sign-off, set the mclk window (124.2 ps) and the hold misses at FF of the
# scan-in hops into that buffer. Each gate therefore moves to the centre of the registers that it
# drives, so that its branch starts among them, and the placement is legalized again. The gate's enable
# wire grows instead; it is a data path that the setup repair after the tree times.

source [file dirname [info script]]/../place_detail.tcl

proc place_gates_at_registers {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      error "clock gate [$inst getName] drives nothing"
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      error "clock gate [$inst getName] drives no cell"
    }
    set box [$inst getBBox]
    set from_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set from_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set to_x [expr {$sum_x / $count}]
    set to_y [expr {$sum_y / $count}]
    set distance [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / [$block getDbUnitsPerMicron]}]
    puts [format "clock gate %s: %d loads, moved %.1f um" [$inst getName] $count $distance]
    $inst setLocation [expr {int($to_x - [$box getDX] / 2.0)}] [expr {int($to_y - [$box getDY] / 2.0)}]
    incr moved
  }
  if {$moved == 0} {
    error "no clock gate found"
  }
  puts "moved $moved clock gates to their registers"
}

place_gates_at_registers $block
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_stage_reports $block 3_place
save_stage 3_place
write_def $build/3_place.def
