# Port partition floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/../pins.tcl
open_stage $build/1_scan.odb
set block [ord::get_db_block]


# Size the core
# The scan netlist holds 4,098 um2 of cells, so 58% asks for 7,065 um2 of core. The height follows from
# stacking four copies along the top's 386.64 um west edge with channels of at most 12 um. Widths are
# multiples of 0.432 um (sites and M5 tracks), heights of 0.27 um (rows), and the thin margin keeps the
# edge rails inside the die.
set core_width 80.784
set core_height 87.48
set margin_x 0.432
set margin_y 0.54
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Keep signals on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5

# Place the MAC pins on the west edge
# Ingress runs west to east through the north half, egress back through the south half.
set middle [expr {$die_height / 2}]
set west_north [pin_group mac_rx_]
set west_south [lreverse [pin_group mac_tx_]]
place_edge_pins west M4 $west_north [expr {$die_height - 0.5}] [expr {$middle + 0.6}]
place_edge_pins west M4 [pin_list {pclk prst_n}] [expr {$middle + 0.2}] [expr {$middle - 0.2}]
place_edge_pins west M4 $west_south [expr {$middle - 0.6}] 0.5

# Place the top-side pins on the east edge
# Groups follow the top's units from north to south: descriptor manager, queue SRAM, matcher, fan-out.
# The queue SRAM group sits at the middle with mclk and mrst_n at its centre.
set queue_pins [pin_group qram_]
set queue_half [expr {[llength $queue_pins] / 2}]
set east_middle [concat \
  [lrange $queue_pins 0 [expr {$queue_half - 1}]] \
  [pin_list {mclk mrst_n}] \
  [lrange $queue_pins $queue_half end]]
set east_north [concat [pin_group ing_] - [pin_group enq_] - [pin_group rel_]]
set east_south [concat [pin_group head_] - [pin_group egr_] - [pin_group scan_]]
set east_pitch [expr {($die_height - 1.0) / ([llength $east_north] + [llength $east_middle] + [llength $east_south] + 4)}]
set middle_half [expr {([llength $east_middle] + 1) * $east_pitch / 2}]
place_edge_pins east M4 $east_north [expr {$die_height - 0.5}] [expr {$middle + $middle_half + $east_pitch}]
place_edge_pins east M4 $east_middle [expr {$middle + $middle_half}] [expr {$middle - $middle_half}]
place_edge_pins east M4 $east_south [expr {$middle - $middle_half - $east_pitch}] 0.5

# Place the ring on the north and south edges
# Each rring_out bit sits under its rring_in bit, so the ring runs straight through the channels at the top.
set ring_from [expr {$die_width * 0.70}]
set ring_pitch 0.192
set ring_in [pin_group rring_in_]
set ring_out [pin_group rring_out_]
set ring_to [expr {$ring_from + $ring_pitch * ([llength $ring_in] - 1)}]
place_edge_pins north M5 $ring_in $ring_from $ring_to
place_edge_pins south M5 $ring_out $ring_from $ring_to
place_edge_pins north M5 [pin_list {rclk rrst_n}] [expr {$ring_to + 1.0}] [expr {$ring_to + 1.0 + $ring_pitch}]

# Check that every signal pin is placed
check_pins_placed $block

# Insert taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

save_stage 2_floorplan
