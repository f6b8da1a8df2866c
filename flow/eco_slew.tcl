# Slew ECO on the routed database
#
# The fix stage repairs slew on a global route's estimate, and two hops of a MAC input's hold chain
# came out of its detailed route at 351.8 and 347.5 ps (limit 320 ps), 1.47 times or more the
# estimate (partition sign-off run on the layout of commit f7386c5). This stage reads the routed wires,
# repairs slew on them, legalizes only the new and resized cells, and routes the nets whose pins
# changed again globally; the detailed router then routes every net from its guides.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage_corners $build/$::env(SLEW_SOURCE).odb
set block [ord::get_db_block]
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

if {$design eq "pbm_port"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.15

# Time the routed wires at both corners
# The source stage's own extraction is read, since an extraction in this session would drop the router's
# patches from the database that this stage writes (see the fix stage).
read_spef -corner SS $::env(SLEW_SPEF)
read_spef -corner FF $::env(SLEW_SPEF)
propagate_clocks
set_disable_timing -from D -to Q [get_cells scan_lockup_*]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# The global router's view of the routed block, which the incremental route below starts from
global_route -start_incremental

# Record the cells and their nets before the edits
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew on the routed wires, with buffers and sizes only
# The hold delay cells drive too weakly for the hops that legalization left, so none is added here.
# A margin of 10% keeps the repaired nets clear of the limit after their new wires are routed.
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin 10 -cap_margin 5

# Legalize only the new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $changed] cells are new or resized"
foreach inst $changed {
  puts "  [$inst getName] [[$inst getMaster] getName]"
}
if {[llength $changed] == 0} {
  error "the routed wires show no slew to repair"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Give the nets on the new and resized cells new guides, and route every net again from its guides
# A first version routed only the touched nets on the routed block: the detailed router then found 395
# spacing and short markers on M1 to M5 around untouched pins, held 253 after two rounds, and stopped on
# a pin of an untouched net without an access point (DRT-1231). Every other net keeps the guides of the
# fix stage's global route, so its wire follows the same course.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "[dict size $touched] nets are on new or resized cells"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose -allow_congestion \
  -congestion_report_file $build/reports/5_slew_congestion.rpt
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $build/reports/5_slew_drc.rpt -droute_end_iter 64 -verbose 1
set markers [detailed_route_num_drvs]
puts "router markers $markers"
# Extraction drops the router's patches, so the database is written first.
save_stage 5_slew

# Report slew and slack on the routed wires
# The constraints stay as read: reading them a second time in this session crashed the timer on a
# reference pin of the port budgets (ORD-2018) once the block had been edited.
extract_routed_parasitics
write_spef $build/eco_slew_routed.spef
read_spef -corner SS $build/eco_slew_routed.spef
read_spef -corner FF $build/eco_slew_routed.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
if {$markers > 0} {
  error "$markers routing markers are left"
}
