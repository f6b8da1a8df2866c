# Top: scan chain stitching, then synchronizer first stages off the domain ends
#
# The shared stage keeps a synchronizer's first stage off both ends of a chain, but not off the end of
# a domain's segment, where a lockup latch follows. In the layout of commit ae15d83 the first stage
# u_ring.u_ack_sync.capture ended the rclk segment of chain 7 and fed lockup scan_lockup_7_1_rclk
# besides its second stage, and sign-off's crossing check failed on it. Each such flop now changes
# places with the flop before it in its segment, and the chain report follows.

source [file dirname [info script]]/../scan_stitch.tcl

proc chain_entries {path} {
  set entries {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line ne ""} {
      lappend entries $line
    }
  }
  close $file
  return $entries
}

# Swap a first stage with the flop before it
set entries [chain_entries $build/reports/scan_chains.txt]
set swapped 0
for {set index 2} {$index < [llength $entries]} {incr index} {
  lassign [split [lindex $entries $index] " "] tag chain position lockup_name kind
  if {$kind ne "lockup"} {
    continue
  }
  lassign [split [lindex $entries [expr {$index - 1}]] " "] tag chain_b position_b capture_name kind_b domain_b
  lassign [split [lindex $entries [expr {$index - 2}]] " "] tag chain_a position_a flop_name kind_a domain_a
  if {$kind_b ne "flop" || ![string match "*_sync.capture*" $capture_name]} {
    continue
  }
  if {$chain_a ne $chain || $chain_b ne $chain || $kind_a ne "flop" || $domain_a ne $domain_b
      || [string match "*_sync.capture*" $flop_name]} {
    error "$capture_name ends its segment before $lockup_name, and no flop of its domain stands before it"
  }
  set flop [$block findInst $flop_name]
  set capture [$block findInst $capture_name]
  set lockup [$block findInst $lockup_name]
  if {$flop eq "NULL" || $capture eq "NULL" || $lockup eq "NULL"} {
    error "chain report names cells that the database does not hold: $flop_name $capture_name $lockup_name"
  }
  set into_flop [[$flop findITerm SI] getNet]
  set flop_out [[$capture findITerm SI] getNet]
  set capture_out [[$lockup findITerm D] getNet]
  $lockup setDoNotTouch 0
  foreach pin [list [$flop findITerm SI] [$capture findITerm SI] [$lockup findITerm D]] {
    $pin disconnect
  }
  [$capture findITerm SI] connect $into_flop
  [$flop findITerm SI] connect $capture_out
  [$lockup findITerm D] connect $flop_out
  $lockup setDoNotTouch 1
  set line_a [split [lindex $entries [expr {$index - 2}]] " "]
  set line_b [split [lindex $entries [expr {$index - 1}]] " "]
  lset entries [expr {$index - 2}] [join [lreplace $line_a 3 3 $capture_name] " "]
  lset entries [expr {$index - 1}] [join [lreplace $line_b 3 3 $flop_name] " "]
  puts "moved $capture_name off the end of chain $chain's $domain_b segment, before $lockup_name"
  incr swapped
}

# Check every lockup's driver
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver ne "" && [string match "*_sync.capture*" [[$driver getInst] getName]]} {
    error "[$inst getName] is still fed by the synchronizer stage [[$driver getInst] getName]"
  }
}
puts "moved $swapped synchronizer first stages off domain ends"

set file [open $build/reports/scan_chains.txt w]
puts $file [join $entries "\n"]
close $file
write_verilog $build/4_scan.v
save_stage 4_scan
