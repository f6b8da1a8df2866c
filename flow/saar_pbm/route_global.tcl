# Top: global routing, then timing repair on the global routes
#
# The shared stage (flow/route_global.tcl) routes globally and repairs slew and capacitance on the routed
# lengths; it leaves timing to the placed stage and the routed database. At the top that left too much
# for after detailed routing (flow of commit ac7c964, RTL of commit 292fb91):
#   stage         setup SS     hold FF    electrical report lines
#   4_repair      -21.7 ps     -1.1 ps    104
#   5_grt         -92.6 ps    -23.2 ps    314
#   6_final      -136.0 ps    -14.1 ps    1,253 (sign-off: 1,234 pins over 320 ps at SS)
# Global routing added about 70 ps on the long top nets (the write-data mux select, the matcher's slot
# counts), and the detailed routes added slew on top of what the global estimate had repaired. This stage
# therefore repairs again on the global routes, in the functional constraints that sign-off's func mode
# reads (setup repair with both modes on the same roots did not finish, see flow/saar_pbm/repair_setup.tcl):
# slew and load with margins for what detailed routing adds, hold at FF, then setup at SS, and routes the
# changed nets incrementally. The scan paths of the shift mode were repaired for hold in the repair stage.

set ::env(SDC_FILE) $::env(GRT_SDC_FILE)
source [file dirname [info script]]/../route_global.tcl

# The shared stage's reports stay beside this stage's, under a name of their own
foreach report [glob -nocomplain $build/reports/5_grt.*] {
  file rename -force $report [string map {5_grt. 5_grt_shared.} $report]
}

proc report_grt_figures {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      puts [format "%s %s %s worst %s ps, total %s ps" $label $corner $check \
        [sta::format_time [sta::worst_slack_scene $scene $min_max] 1] \
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]]
    }
  }
  puts "$label setup violators [sta::endpoint_violation_count max]"
  puts "$label hold violators [sta::endpoint_violation_count min]"
  puts "$label slew violators [sta::max_slew_violation_count]"
  puts "$label capacitance violators [sta::max_capacitance_violation_count]"
}

# Correlate the layer estimate with the routed top's extraction
# flow/saar_pbm/rc_fit.py on the routed top of commit e131bb5 (its final DEF and SPEF) compared each net's
# extracted capacitance with its routed length on each layer times the kit's layer capacitance: nets over
# 50 um that run mostly on M7 (1,288 nets) came out a median 1.33 times the estimate, on M5 (2,730) 1.18,
# on M3 1.09, M4 1.07 and M6 1.06. The long egress data nets on M7 are the ones that met slew on the
# global routes here and missed it after detailed routing (egr_data[100]: 219 um, 47.2 fF extracted
# against 32 fF estimated, 395.7 ps at SS). The repair below therefore sees each layer's capacitance
# scaled by its median; the kit's resistances stand.
set layer_cap_scale {M3 1.09 M4 1.07 M5 1.18 M6 1.06 M7 1.33}
set rc_file [open $platform/setRC.tcl]
set scaled 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line \
      -> layer resistance capacitance] && [dict exists $layer_cap_scale $layer]} {
    set value [expr {$capacitance * [dict get $layer_cap_scale $layer]}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance $value
    puts [format "layer %s capacitance %.4f fF/um (kit %.4f)" $layer $value $capacitance]
    incr scaled
  }
}
close $rc_file
if {$scaled != [dict size $layer_cap_scale]} {
  error "scaled $scaled of [dict size $layer_cap_scale] layers: the kit's setRC.tcl did not name them all"
}

estimate_parasitics -global_routing
report_grt_figures before
set area_before [dict get [area_figures $block] cells]

# Repair on the global routes and route the changed nets again
# Slew gets a margin (30%: 224 ps at SS against 320) and capacitance 10%, since detailed routes came out
# longer than the global ones. Hold is repaired with a margin at FF before setup, which may then
# size the hold buffers' drivers but not take them out.
# Long wires are buffered whatever their estimated slew: on the routed top of commit 024f253 the egress
# words of port 0 stood about 200 um from u_port0's egr_data pins, each driven by one inverter whose
# wire (65.6 fF extracted) met slew on this estimate and reached 695 ps at the partition's input hold
# buffer after detailed routing: sign-off found 27 pins over 320 ps at SS, the estimate none, and the
# flat timing across both levels missed by 73.5 ps there. A probe of the same limit on that database
# found 1,291 wires over the length and inserted 1,505 buffers (+0.5% cell area).
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin 10 -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)
allow_hold_delay_cells
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -max_buffer_percent 10
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -skip_pin_swap
# Leave the slew that the timing repair changes to the margin
# A second slew and wire pass here stopped the stage: the resizer's incremental routing has no leave to
# overflow, and after the first pass's 4,269 buffers and the timing repair it failed (GRT-0232).
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_grt_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_grt_figures after
puts [format "top cell area %.1f um2 (%.1f before the repair on global routes)" \
  [dict get [area_figures $block] cells] $area_before]
report_clock_arrivals SS
report_clock_arrivals FF
write_stage_reports $block 5_grt
save_stage 5_grt
