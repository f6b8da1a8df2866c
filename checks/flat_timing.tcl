# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_design.tcl]

set key flat_timing
set all_sessions {{func SS} {func FF} {shift SS} {shift FF}}

# Time one mode at one corner
if {[info exists ::env(FLAT_SESSION)]} {
  lassign $::env(FLAT_SESSION) mode corner
  set inputs [level_inputs $corner]
  read_corner_views $corner
  require_picoseconds
  link_flat $inputs

  # Annotate both levels
  if {[development_run]} {
    puts "development run: no parasitics are read, wires have no delay"
    set annotation "none (development run)"
  } else {
    read_flat_parasitics $inputs
    require_annotation
    set annotation "read"
  }

  # Constrain the mode
  read_mode_constraints $mode
  promote_partition_exceptions $mode
  set extra [setting FLAT_EXTRA_SDC ""]
  if {$extra ne ""} {
    puts "reading extra constraints $extra"
    read_sdc $extra
  }

  # Measure both path kinds
  puts "updating timing for $mode at $corner"
  set summary [dict create mode $mode corner $corner annotation $annotation extra [expr {$extra ne ""}]]
  foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    if {abs($worst) > 1e20} {
      give_up "no constrained $kind path"
    }
    dict set summary ${kind}_wns [format %.1f $worst]
    dict set summary ${kind}_tns [format %.1f [sta::total_negative_slack -$side]]
    dict set summary ${kind}_violations [sta::endpoint_violation_count $side]
    puts "$kind: worst slack [dict get $summary ${kind}_wns] ps, total [dict get $summary ${kind}_tns] ps,\
      [dict get $summary ${kind}_violations] violating endpoints"
  }

  # Count what the constraints leave unchecked
  # In shift the functional D pins are blocked by scan_en, so only func must leave nothing unchecked.
  sta::redirect_string_begin
  check_setup -verbose
  set setup_text [sta::redirect_string_end]
  set unchecked 0
  foreach {line count kind} [regexp -all -inline -line {^Warning: There (?:are|is) (\d+) (.*)\.$} $setup_text] {
    puts "check_setup: $count $kind"
    if {[string match *unclocked* $kind] || [string match *unconstrained* $kind]} {
      incr unchecked $count
    }
  }
  dict set summary unchecked $unchecked

  # Write the worst paths
  set directory [setting CHECKS_DIR $repository/build/checks]
  file mkdir $directory
  set report $directory/flat_timing_${mode}_${corner}.rpt
  set channel [open $report w]
  puts $channel "Flat timing of saar_pbm, mode $mode, corner $corner"
  puts $channel "top netlist [dict get $inputs top_netlist]"
  puts $channel "partition netlist [dict get $inputs port_netlist]"
  puts $channel "parasitics $annotation"
  if {![development_run]} {
    puts $channel "  top [dict get $inputs top_spef]"
    puts $channel "  partition [dict get $inputs port_spef] (u_port0..u_port3)"
  }
  if {$extra ne ""} {
    puts $channel "extra constraints $extra"
  }
  foreach kind {setup hold} {
    puts $channel "$kind worst slack [dict get $summary ${kind}_wns] ps, total negative slack\
      [dict get $summary ${kind}_tns] ps, [dict get $summary ${kind}_violations] violating endpoints"
  }
  puts $channel ""
  close $channel
  if {![development_run]} {
    report_parasitic_annotation >> $report
  }
  set channel [open $report a]
  puts $channel $setup_text
  close $channel
  foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {slew capacitance fanout input_pin} -digits 1 >> $report
  }
  puts "wrote $report"
  puts "SUMMARY $summary"
  exit 0
}

# Prepare the self-test's bad input
# A setup uncertainty of 900 ps leaves mclk paths 100 ps, and a hold uncertainty of 600 ps
# exceeds every short path, so both kinds must fail.
if {[setting FLAT_SELF_TEST 0] eq "1"} {
  set self_test $repository/build/flatsta/self_test
  file mkdir $self_test
  set channel [open $self_test/flat_timing_tight.sdc w]
  puts $channel "set_clock_uncertainty -setup 900 \[get_clocks mclk\]"
  puts $channel "set_clock_uncertainty -hold 600 \[get_clocks mclk\]"
  close $channel
  set ::env(FLAT_EXTRA_SDC) $self_test/flat_timing_tight.sdc
  set ::env(CHECKS_DIR) $self_test
  if {[setting FLAT_SESSIONS ""] eq ""} {
    set ::env(FLAT_SESSIONS) func_SS
  }
  puts "self-test: mclk tightened by $self_test/flat_timing_tight.sdc, results in $self_test"
}

# Run every session
set sessions [chosen_sessions $all_sessions]
if {[catch {run_sessions [file normalize [info script]] $key $sessions} summaries]} {
  finish $key FAIL "cannot judge: $summaries" 2
}

# Tabulate the sessions
puts [format "%-6s %-6s %10s %12s %6s %10s %12s %6s %9s %6s" mode corner setup_wns setup_tns count hold_wns hold_tns count unchecked time]
set failing {}
set worst_setup ""
set worst_hold ""
set setup_count 0
set hold_count 0
dict for {session summary} $summaries {
  dict with summary {
    puts [format "%-6s %-6s %10s %12s %6s %10s %12s %6s %9s %5ss" $mode $corner $setup_wns $setup_tns $setup_violations \
      $hold_wns $hold_tns $hold_violations $unchecked $seconds]
    if {$setup_wns < 0 || $hold_wns < 0} {
      lappend failing "${mode}_$corner"
    }
    incr setup_count $setup_violations
    incr hold_count $hold_violations
    if {$mode eq "func" && $unchecked > 0} {
      lappend failing "${mode}_$corner ($unchecked unclocked or unconstrained endpoints)"
    }
    if {$worst_setup eq "" || $setup_wns < [lindex $worst_setup 0]} {
      set worst_setup [list $setup_wns "${mode}_$corner"]
    }
    if {$worst_hold eq "" || $hold_wns < [lindex $worst_hold 0]} {
      set worst_hold [list $hold_wns "${mode}_$corner"]
    }
  }
}
set figures "setup WNS [lindex $worst_setup 0] ps ([lindex $worst_setup 1]), hold WNS [lindex $worst_hold 0] ps\
  ([lindex $worst_hold 1]), $setup_count setup and $hold_count hold violating endpoints over [llength $sessions]\
  sessions, limit 0 ps"

# Judge
# A development run, extra constraints or a partial set of sessions can show a failure but never a pass.
if {[development_run]} {
  finish $key FAIL "$figures (development run without parasitics, no judgement)" 2
}
if {[llength $failing]} {
  finish $key FAIL "$figures, failing in [join $failing {, }]" 0
}
if {[setting FLAT_EXTRA_SDC ""] ne ""} {
  finish $key FAIL "$figures (extra constraints [setting FLAT_EXTRA_SDC ""] read, no judgement)" 2
}
if {[llength $sessions] != [llength $all_sessions]} {
  finish $key FAIL "$figures (only [llength $sessions] of [llength $all_sessions] sessions run, no judgement)" 2
}
finish $key PASS $figures 0
