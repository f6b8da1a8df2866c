# Global placement

source [file dirname [info script]]/common.tcl
load_stage $build/2_pdn.odb

# Remove synthesis buffers
# Timing-driven placement and repair rebuild the buffering that the net lengths need.
remove_buffers

# Buffer the ports
# Each switching port gets its own buffer, which placement then pulls to its pin.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# Stop on unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  error "constraint check failed"
}
puts "every endpoint is constrained"

# Spread the cells with timing weights
set density $::env(PLACE_DENSITY)
puts "global placement at target density $density"
# Place with timing weights unless told not to
# A timing-driven placement that diverges (GPL-0307) leaves the placer's state behind, so the stage
# stops with status 3 and the Makefile runs it again in a fresh session without timing weights. The
# top diverged so in a clean build, also with a smaller step, right after its first timing-driven repair,
# which it kept: 7,937 buffers (+4.4% of the area) at an overflow of 0.64, after which the fenced groups'
# overflow rose again. The timing-driven repairs are now only virtual (they weight the nets, the buffers are
# taken out again), and the top converged.
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && !$::env(PLACE_TIMING_DRIVEN)} {
  puts "placing without timing weights"
  global_placement -density $density
} elseif {[catch {global_placement -timing_driven -keep_resize_below_overflow 0 -density $density} message]} {
  if {[string match *GPL-0307* $message]} {
    puts "global placement diverged"
    exit 3
  }
  error $message
}

save_stage 3_gpl
