# Detailed routing

source [file dirname [info script]]/common.tcl
open_stage $build/5_grt.odb

if {$design eq "pbm_port"} {
  set top_layer M5
} else {
  set top_layer M7
}
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# Route with the global guides
# A level may stop the router after fewer rounds (DROUTE_END_ITER), keeping the markers left for the final
# stage and sign-off to judge.
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iter $::env(DROUTE_END_ITER)
} else {
  set end_iter 64
}
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter $end_iter -verbose 1

# Stop on routing markers in the partition
# The top keeps its routed database with any markers left, so that its final stage, GDS and sign-off run
# judge them; sign-off fails on every one.
set markers [detailed_route_num_drvs]
puts "router markers $markers"
save_stage 5_route
if {$markers > 0 && $design eq "pbm_port"} {
  error "$markers routing markers are left"
}
