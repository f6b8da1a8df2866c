# Top floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../pins.tcl
open_stage $build/1_scan.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]


# Size the core
# The scan netlist holds 15,784 um2 of the top's own cells and 15,449 um2 of SRAM, so 52% asks for 60,064 um2
# beside the partitions. With the four partitions stacked along the west edge behind a 4.32 um strip of rows
# for the MAC port buffers, and 10.8 um channels between them, a core 386.64 um tall and 230.256 um wide
# gives that (aspect 1.68). Partition origins sit on multiples of 2.16 um up (rows and M4 tracks) and
# 0.432 um across (sites and M5 tracks), and the width is a multiple of 0.432 um, so the east macros keep
# their grid.
set margin_x 1.296
set margin_y 2.16
set core_width 230.256
set core_height 386.64
set port_strip 4.32
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Keep signals on M2 to M7
# M8 and M9 carry only the supply mesh.
set_routing_layers -signal M2-M7 -clock M2-M7

# Place one macro by instance name
proc place_by_name {name x y orientation} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "placed %-28s at %8.3f %8.3f %s" $name $x $y $orientation]
}

# Stack the partitions along the west edge
# u_port0 is flush with the north edge and u_port3 with the south edge, all in R0, so that each
# partition's MAC pins face the die's west edge and the ring runs straight down through the channels.
# The strip of rows west of them holds a buffer for each MAC port, between its pin and the partition's.
set port_master [$db findMaster pbm_port]
set port_width [expr {double([$port_master getWidth]) / $dbu}]
set port_height [expr {double([$port_master getHeight]) / $dbu}]
set port_pitch [expr {($core_height - $port_height) / 3}]
set port_channel [expr {$port_pitch - $port_height}]
puts [format "partition %.3f x %.3f um, channel %.3f um" $port_width $port_height $port_channel]
if {$port_channel < 2.0 || $port_channel > 12.0} {
  error "partition channel of $port_channel um is outside 2 to 12 um"
}
foreach index {0 1 2 3} {
  set y [expr {$core_bottom + (3 - $index) * $port_pitch}]
  place_by_name u_port$index [expr {$core_left + $port_strip}] $y R0
}

# Find the top region east of the stream-bus channel
set stream_left [expr {$core_left + $port_strip + $port_width}]
set stream_width 14.0
set region_left [expr {$stream_left + $stream_width}]

# Place the return-buffer rows
# Bank 0 runs along the north edge and bank 1 along the south edge, flush with the east edge. Each row is
# two mirrored pairs (MY then R0) whose pins face a shared channel, where the bank logic sits.
set ram_master [$db findMaster fakeram_256x128]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set bank_channel 10.0
set row_left [expr {$core_right - 4 * $ram_width - 2 * $bank_channel}]
set bank_y [dict create 0 [expr {floor(($core_top - $ram_height) / 0.048) * 0.048}] 1 $core_bottom]
foreach bank {0 1} {
  set y [dict get $bank_y $bank]
  set x $row_left
  foreach ram {0 1 2 3} orientation {MY R0 MY R0} gap [list $bank_channel 0 $bank_channel 0] {
    place_by_name u_retbuf.u_bank${bank}_ram${ram}.u_ram $x $y $orientation
    set x [expr {$x + $ram_width + $gap}]
  }
}

# Bound the middle band between the rows
set keep_out 1.0
set band_bottom [expr {$core_bottom + $ram_height + $keep_out}]
set band_top [expr {[dict get $bank_y 0] - $keep_out}]

# Place the queue-entry SRAMs at the west ends of the return-buffer rows
# A column of them in front of the partitions blocked M1 to M4 across 168 um of the partitions' east edge,
# so that the ingress and egress words could cross it only on M6, and global routing overflowed there
# (120 overflows, 72 of the 78 congested gcells at x 115 to 121 um, commit de59463). Stacked in pairs
# against the back of each row's first SRAM, they leave the middle band free from the partitions to the
# descriptor SRAMs. u_qram0 and u_qram3 stand at the heights of their own partitions, u_qram1 and u_qram2
# next to them, all with their pins facing west.
# The two SRAMs of a pair stand 0.48 um (ten M4 tracks) apart. Abutted, the read-data pin rd_out[0] at the
# foot of the upper one, on M4, touched the lower one's M4 obstruction, and these were the two routing
# markers that the router's 64 rounds and sign-off left (commit 4d1a243). The inner SRAM of each pair moves
# into the 1 um keep-out that bounds the middle band, so the band keeps its height.
set qram_master [$db findMaster fakeram7_256x32]
set qram_width [expr {double([$qram_master getWidth]) / $dbu}]
set qram_height [expr {double([$qram_master getHeight]) / $dbu}]
set qram_gap 0.48
set qram_left [expr {floor(($row_left - 2 * $keep_out - $qram_width) / 0.048) * 0.048}]
set qram_y [dict create \
  0 [expr {[dict get $bank_y 0] + $ram_height - $qram_height}] \
  1 [expr {[dict get $bank_y 0] + $ram_height - 2 * $qram_height - $qram_gap}] \
  2 [expr {[dict get $bank_y 1] + $qram_height + $qram_gap}] \
  3 [dict get $bank_y 1]]
foreach index {0 1 2 3} {
  place_by_name u_qram$index.u_ram $qram_left [dict get $qram_y $index] R0
}

# Place the descriptor SRAMs at the east end of the band
# Two mirrored pairs, one at each end of the band, leave the middle of the east edge to the memory
# controller pins. Each pair faces a 16 um channel, so that the rows there get taps.
set dram_master [$db findMaster fakeram_256x64]
set dram_width [expr {double([$dram_master getWidth]) / $dbu}]
set dram_height [expr {double([$dram_master getHeight]) / $dbu}]
set dram_channel 16.0
set dram_left [expr {$core_right - 2 * $dram_width - $dram_channel}]
set dram_right [expr {$core_right - $dram_width}]
set dram_north [expr {floor(($band_top - $keep_out - $dram_height) / 0.048) * 0.048}]
set dram_south [expr {ceil(($band_bottom + $keep_out) / 0.048) * 0.048}]
place_by_name u_desc.u_dram0.u_ram $dram_left $dram_north MY
place_by_name u_desc.u_dram1.u_ram $dram_right $dram_north R0
place_by_name u_desc.u_dram2.u_ram $dram_left $dram_south MY
place_by_name u_desc.u_dram3.u_ram $dram_right $dram_south R0

# Fence the stream-bus stages in the channel
# The first stage sits a third of the way down and the second two thirds down, so that each leg of the
# neighbour's bus is about a third of the die. An inclusive region was ignored by the placer, so the
# fences are exclusive.
proc stream_region {name low high pattern} {
  global block dbu stream_left stream_width keep_out
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round(($stream_left + $keep_out) * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round(($stream_left + $stream_width) * $dbu)}] [expr {round($high * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "fence $name holds $count cells"
  if {$count == 0} {
    error "no cell matches $pattern"
  }
}
set stage_height 24.0
set first_stage [expr {$core_top - $core_height / 3}]
set second_stage [expr {$core_top - 2 * $core_height / 3}]
stream_region stream_first [expr {$first_stage - $stage_height / 2}] [expr {$first_stage + $stage_height / 2}] u_sbus.stage_*
stream_region stream_second [expr {$second_stage - $stage_height / 2}] [expr {$second_stage + $stage_height / 2}] u_sbus.sbus_out_*

# Place the MAC pins at the heights of their partitions
# Each top pin sits on the track of the partition pin it feeds, so the two are joined by a straight wire.
proc align_with_partition {index} {
  global block dbu
  set inst [$block findInst u_port$index]
  set origin_y [lindex [$inst getOrigin] 1]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if {![regexp {^(mac_(rx|tx)_.*|pclk|prst_n)$} $name]} {
      continue
    }
    set box [$mterm getBBox]
    set y [expr {double($origin_y + ([$box yMin] + [$box yMax]) / 2) / $dbu}]
    switch -regexp -matchvar parts $name {
      {^mac_(.*)$} { set top_name mac${index}_[lindex $parts 1] }
      {^pclk$} { set top_name pclk$index }
      {^prst_n$} { set top_name prst${index}_n }
    }
    place_pin -pin_name $top_name -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
  }
}
foreach index {0 1 2 3} {
  align_with_partition $index
}
puts "placed the MAC pins beside their partitions"

# Place the memory-controller pins in the middle of the east edge
# They alternate between M4 and M6, with commands north of mclk and mrst_n and responses south of them.
set controller_low [expr {$dram_south + $dram_height + 2.0}]
set controller_high [expr {$dram_north - 2.0}]
set controller_middle [expr {($controller_low + $controller_high) / 2}]
set commands [pin_group mc_cmd_]
set responses [pin_group mc_rsp_]
proc place_two_layers {edge layers names from to} {
  set even {}
  set odd {}
  foreach name $names {
    if {[llength $even] == [llength $odd]} {
      lappend even $name
    } else {
      lappend odd $name
    }
  }
  set offset [expr {($to - $from) / [llength $names]}]
  place_edge_pins $edge [lindex $layers 0] $even $from [expr {$to - $offset}]
  place_edge_pins $edge [lindex $layers 1] $odd [expr {$from + $offset}] $to
}
place_two_layers east {M4 M6} $commands $controller_high [expr {$controller_middle + 0.6}]
place_edge_pins east M4 [pin_list {mclk mrst_n}] [expr {$controller_middle + 0.2}] [expr {$controller_middle - 0.2}]
place_two_layers east {M4 M6} $responses [expr {$controller_middle - 0.6}] $controller_low

# Place the stream bus over its channel
# Even bits take M5 over the channel, odd bits M7, which may also pass over u_port0 and u_port3.
proc place_stream_pins {edge names} {
  global stream_left stream_width
  set middle [expr {$stream_left + $stream_width / 2}]
  set even {}
  set odd {}
  foreach name $names {
    if {[llength $even] == [llength $odd]} {
      lappend even $name
    } else {
      lappend odd $name
    }
  }
  place_edge_pins $edge M5 $even [expr {$stream_left + 0.5}] [expr {$stream_left + $stream_width - 0.5}]
  place_edge_pins $edge M7 $odd [expr {$middle - 11.0}] [expr {$middle + 11.0}]
}
place_stream_pins north [pin_group sbus_in_]
place_stream_pins south [pin_group sbus_out_]

# Place the ring input over u_port0's ring input
set port0 [$block findInst u_port0]
set port0_x [lindex [$port0 getOrigin] 0]
foreach mterm [$port_master getMTerms] {
  set name [$mterm getName]
  if {[string match rring_in_* $name]} {
    set box [$mterm getBBox]
    set x [expr {double($port0_x + ([$box xMin] + [$box xMax]) / 2) / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.12}]] -pin_size {0.024 0.24}
  }
}

# Place the ring output, its clock and the scan ports on the north edge east of the stream bus
set north_from [expr {$region_left + 4.0}]
set north_pins [concat [pin_group rring_out_] - [pin_list {rclk rrst_n}] - [pin_list {scan_en scan_in*}]]
place_edge_pins north M5 $north_pins $north_from [expr {$north_from + ([llength $north_pins] - 1) * 0.192}]

# Place each scan output beside the partition whose chain ends there
# Chain c ends in u_port(c/2), whose scan outputs sit at the south end of its east edge. At the north edge
# the pins of u_port3's chains were 390 um from them and missed their functional budget by 77.9 ps
# (whole sign-off run on commit de59463). Those of u_port0 to u_port2 go to the west edge in the channel
# below their partition, those of u_port3 to the south edge just east of it.
foreach index {0 1 2 3} {
  set names [list "scan_out\[[expr {2 * $index}]\]" "scan_out\[[expr {2 * $index + 1}]\]"]
  set port_inst [$block findInst u_port$index]
  set port_x [expr {double([lindex [$port_inst getOrigin] 0]) / $dbu}]
  set port_y [expr {double([lindex [$port_inst getOrigin] 1]) / $dbu}]
  if {$index < 3} {
    set channel_middle [expr {$port_y - $port_channel / 2}]
    place_edge_pins west M4 $names [expr {$channel_middle + 0.5}] [expr {$channel_middle - 0.5}]
  } else {
    set east [expr {$port_x + $port_width}]
    place_edge_pins south M5 $names [expr {$east + 0.1}] [expr {$east + 0.2}]
  }
}

check_pins_placed $block

# Insert taps and end caps, cutting rows around every macro
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $keep_out \
  -halo_width_y $keep_out

save_stage 2_floorplan
