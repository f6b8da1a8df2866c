# Crossing skew at one corner

set repository [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(GRAY_CORNER)
set kind $::env(GRAY_SOURCE)
set skew_limit 150.0
set delay_limit 800.0

# Stop a session that cannot judge
# The driver reads the exit status, so every input error ends the session with 2.
proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

proc progress {message} {
  puts "gray_skew $::corner: $message"
  flush stdout
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Read the cell views
# sta has no suppress_message, which the kit's suppression list calls.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
set ::env(DESIGN) pbm_port
set ::env(BUILD_DIR) $repository/build/pbm_port
set ::env(PORT_VIEWS) $repository/build/pbm_port
source $repository/flow/common.tcl
progress "reading the $corner Liberty views"
read_corner_libraries $corner

# Load the layout
switch $kind {
  signoff {
    progress "reading $::env(GRAY_NETLIST)"
    read_verilog $::env(GRAY_NETLIST)
    link_design pbm_port
  }
  default {
    progress "reading $::env(GRAY_DATABASE)"
    read_db $::env(GRAY_DATABASE)
  }
}

# Read the functional constraints
unset -nocomplain ::env(PBM_CONSTRAINTS_DIR)
set ::clock_tree_built $::env(GRAY_PROPAGATED)
progress "reading $::env(GRAY_SDC) (clocks propagated: $::clock_tree_built)"
read_sdc $::env(GRAY_SDC)

# Annotate the parasitics
# They are read after the SDC, because the port loads it sets are timed wrongly until the SPEF is read again.
switch $kind {
  signoff {
    progress "reading $::env(GRAY_SPEF)"
    read_spef $::env(GRAY_SPEF)
  }
  database {
    progress "extracting with $platform/rcx_patterns.rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(GRAY_SCRATCH)/pbm_port_$corner.spef
    read_spef $::env(GRAY_SCRATCH)/pbm_port_$corner.spef
  }
  development {
    progress "estimating placement parasitics"
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    estimate_parasitics -placement
  }
  default {
    give_up "unknown layout source $kind"
  }
}

# Collect the unannotated drivers
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  if {[regexp {^ (\S+)\s*$} $line -> pin]} {
    dict set unannotated [string map {\\ {}} $pin] 1
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]
    || $count + $partial != [dict size $unannotated]} {
  give_up "unparsed parasitic annotation report"
}
progress "[dict size $unannotated] drivers with missing parasitics: [lrange [dict keys $unannotated] 0 9]"

# Find the first synchronizer stages
set expected_buses {}
foreach fifo {u_ing_fifo u_egr_fifo} {
  foreach side {w r} {
    dict set expected_buses "$fifo ${side}ptr" 4
  }
}
set expected_single {}
foreach fifo {u_ing_fifo u_egr_fifo} {
  foreach flag {rstop rclear wstop wclear} {
    lappend expected_single "$fifo $flag"
  }
}
lappend expected_single "u_ring req" "u_ring ack"

set buses {}
set singles {}
foreach cell [all_registers -cells] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[regexp {^(.*)[./]g_ptr_sync\[(\d+)\][./]u_([rw]ptr)_sync[./]capture\M} $name -> block bit pointer]} {
    set bus "$block $pointer"
    if {[dict exists $buses $bus $bit]} {
      give_up "two first stages for $bus bit $bit"
    }
    dict set buses $bus $bit $cell
  } elseif {[regexp {^(.*)[./]u_(\w+)_sync[./]capture\M} $name -> block flag]} {
    if {[dict exists $singles "$block $flag"]} {
      give_up "two first stages for $block $flag"
    }
    dict set singles "$block $flag" $cell
  }
}

# Match them against the RTL's crossings
dict for {bus width} $expected_buses {
  if {![dict exists $buses $bus]} {
    give_up "no first stage of the $bus bus"
  }
  set bits [lsort -integer [dict keys [dict get $buses $bus]]]
  set full {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend full $bit
  }
  if {$bits ne $full} {
    give_up "$bus has first stages for bits {$bits}, and $width bits are expected"
  }
}
dict for {bus bits} $buses {
  if {![dict exists $expected_buses $bus]} {
    give_up "unexpected Gray bus $bus"
  }
}
foreach flag $expected_single {
  if {![dict exists $singles $flag]} {
    give_up "no first stage for the $flag crossing"
  }
}
progress "found [dict size $buses] Gray buses and [dict size $singles] single-bit crossings"

# Add delay to one pointer bit for the self-test
if {[info exists ::env(GRAY_INJECT_PS)] && $::env(GRAY_INJECT_PS) ne ""} {
  set victim [get_pins -of_objects [dict get $buses "u_ing_fifo wptr" 2] -filter "name == D"]
  set victim_net [get_nets -of_objects $victim]
  set victim_driver [get_pins -of_objects $victim_net -filter "direction == output"]
  set_assigned_delay -net -from $victim_driver -to $victim $::env(GRAY_INJECT_PS)
  progress "self-test: $::env(GRAY_INJECT_PS) ps assigned to [get_full_name $victim_driver] -> [get_full_name $victim]"
}

# Read the active edge of a register clock pin
proc active_edge {clock_pin} {
  set vertex [lindex [$clock_pin vertices] 0]
  set edges [$vertex out_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# Read the clock arrival at a register clock pin
# Returns the latency of its active edge from the clock's source edge, or nothing for another clock.
proc clock_latency {clock_pin clock side} {
  set edge [active_edge $clock_pin]
  if {$edge eq ""} {
    return ""
  }
  set latency ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
      continue
    }
    if {$name ne $clock} {
      continue
    }
    # An ideal clock pin keeps a network arrival that no data path uses. Data starts from the ideal
    # latency, which the SDC leaves at 0.
    if {$kind eq "ideal"} {
      set latency 0.0
      break
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $name] time $source_edge]}]
    if {$latency eq "" || ($side eq "max" ? $time > $latency : $time < $latency)} {
      set latency $time
    }
  }
  $paths finish
  return $latency
}

# Find the clock of a path from its tag
proc path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} {
    give_up "unparsed path tag [$path tag]"
  }
  return [list $name [expr {$mark eq "^" ? "rise" : "fall"}]]
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}

# Measure one crossing
# Arrivals count from the launch clock's source edge, so they hold the launch clock latency and the data delay.
proc measure {capture} {
  global register_clock_pins unannotated
  set data_pin [get_pins -of_objects $capture -filter "name == D"]
  set capture_clock_pin [get_pins -of_objects $capture -filter "name == CLK"]
  if {[llength $data_pin] != 1 || [llength $capture_clock_pin] != 1} {
    give_up "no D or CLK pin on [get_full_name $capture]"
  }
  set result [dict create launches {} bounded 1 slack "" late "" early "" unannotated {}]
  foreach side {max min} {
    foreach end [find_timing_paths -to $data_pin -path_delay $side -unconstrained \
                   -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
      set path [$end path]
      set pins [$path pins]
      set start [[$path start_path] pin]
      set index [lsearch -exact $pins $start]
      set launch_clock_pin [lindex $pins [expr {$index + 1}]]
      if {$index < 0 || $launch_clock_pin eq "" || ![dict exists $register_clock_pins [get_full_name $launch_clock_pin]]} {
        dict set result launches [get_full_name $start] [list "" "" ""]
        continue
      }
      lassign [path_clock $path] clock source_edge
      set launch [get_full_name [get_cells -of_objects $launch_clock_pin]]
      dict set result launches $launch [list $launch_clock_pin $clock $source_edge]
      set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
      if {$side eq "max"} {
        if {[dict get $result late] eq "" || $arrival > [dict get $result late]} {
          dict set result late $arrival
        }
        if {[$end is_unconstrained] || ![$end is_path_delay]} {
          dict set result bounded 0
        } elseif {[dict get $result slack] eq "" || [$end slack] < [dict get $result slack]} {
          dict set result slack [$end slack]
        }
      } elseif {[dict get $result early] eq "" || $arrival < [dict get $result early]} {
        dict set result early $arrival
      }
      # Ideal clock nets carry no parasitics, so only a propagated clock path is looked at.
      set timed_pins [expr {$::clock_tree_built ? $pins : [lrange $pins 0 $index]}]
      foreach pin $timed_pins {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {[dict exists $unannotated $name]} {
          dict set result unannotated $name 1
        }
      }
    }
  }
  if {[dict size [dict get $result launches]] == 0 || [dict get $result late] eq "" || [dict get $result early] eq ""} {
    give_up "no timed path reaches [get_full_name $data_pin]"
  }
  if {[dict size [dict get $result unannotated]] > 0} {
    give_up "nets without parasitics on the path to [get_full_name $data_pin]: [dict keys [dict get $result unannotated]]"
  }

  # Split the worst arrival into launch latency and data delay
  lassign [lindex [dict values [dict get $result launches]] 0] launch_clock_pin clock
  dict set result launch [lindex [dict keys [dict get $result launches]] 0]
  dict set result clock $clock
  if {$launch_clock_pin ne ""} {
    set latency [clock_latency $launch_clock_pin $clock max]
    if {$latency eq ""} {
      give_up "no $clock arrival at [get_full_name $launch_clock_pin]"
    }
    dict set result latency $latency
    dict set result delay [expr {[dict get $result late] - $latency}]
  } else {
    dict set result latency 0.0
    dict set result delay [dict get $result late]
  }

  # Read the capture clock
  set capture_clock ""
  foreach clock_object [all_clocks] {
    set latency [clock_latency $capture_clock_pin [get_name $clock_object] max]
    if {$latency ne ""} {
      set capture_clock [get_name $clock_object]
      dict set result capture_latency $latency
    }
  }
  if {$capture_clock eq ""} {
    give_up "no clock reaches [get_full_name $capture_clock_pin]"
  }
  dict set result capture_clock $capture_clock
  return $result
}

# Judge one crossing's own limits
proc crossing_faults {name result} {
  global delay_limit
  set faults {}
  set launches [dict keys [dict get $result launches]]
  if {[llength $launches] != 1} {
    lappend faults "$name is launched by [llength $launches] startpoints ($launches)"
  } elseif {[lindex [dict get $result launches [lindex $launches 0]] 0] eq ""} {
    lappend faults "$name is launched by [lindex $launches 0], which is no register"
  }
  if {[dict get $result clock] eq [dict get $result capture_clock]} {
    lappend faults "$name is launched and captured by [dict get $result clock]"
  }
  if {[ps [dict get $result delay]] > $delay_limit} {
    lappend faults [format "%s data delay %.1f ps is over %.0f ps" $name [ps [dict get $result delay]] $delay_limit]
  }
  if {![dict get $result bounded]} {
    lappend faults "$name has no set_max_delay bound in the SDC"
  }
  return $faults
}

# Format one report row
proc row {label result} {
  set slack [dict get $result slack]
  return [format "  %-18s %-36s %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $label [dict get $result launch] \
            [ps [dict get $result latency]] [ps [dict get $result delay]] [ps [dict get $result late]] \
            [ps [dict get $result early]] [ps [dict get $result capture_latency]] \
            [expr {$slack eq "" ? "none" : [format %.1f [ps $slack]]}]]
}

set header [format "  %-18s %-36s %7s %7s %7s %7s %7s  %s" crossing "launching register" launch data arrival early capture "bound slack"]
set lines {}
set faults {}
set worst_skew 0.0
set worst_skew_bus ""
set worst_delay 0.0
set worst_delay_name ""

# Measure every Gray bus
dict for {bus bits} $buses {
  set rows {}
  set late {}
  set early {}
  set clocks {}
  foreach bit [lsort -integer [dict keys $bits]] {
    set result [measure [dict get $bits $bit]]
    lappend rows [row "bit $bit" $result]
    lappend late [dict get $result late]
    lappend early [dict get $result early]
    dict set clocks "[dict get $result clock] -> [dict get $result capture_clock]" 1
    lappend faults {*}[crossing_faults "$bus bit $bit" $result]
    if {[ps [dict get $result delay]] > $worst_delay} {
      set worst_delay [ps [dict get $result delay]]
      set worst_delay_name "$bus bit $bit"
    }
  }
  set late [lsort -real $late]
  set skew [ps [expr {[lindex $late end] - [lindex $late 0]}]]
  set bound [ps [expr {[lindex $late end] - [tcl::mathfunc::min {*}$early]}]]
  if {[dict size $clocks] != 1} {
    lappend faults "$bus bits cross between different clocks ([dict keys $clocks])"
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.1f ps is over %.0f ps" $bus $skew $skew_limit]
  }
  if {$skew >= $worst_skew} {
    set worst_skew $skew
    set worst_skew_bus $bus
  }
  lappend lines "Gray bus $bus ([join [dict keys $clocks] {, }])" $header {*}$rows
  lappend lines [format "  skew %.1f ps (limit %.0f), %s" $skew $skew_limit [expr {$skew <= $skew_limit ? "met" : "VIOLATED"}]]
  lappend lines [format "  late arrival against earliest early arrival %.1f ps (not judged)" $bound] ""
  progress [format "%s skew %.1f ps" $bus $skew]
}

# Measure the single-bit crossings
set rows {}
foreach flag [lsort [dict keys $singles]] {
  set result [measure [dict get $singles $flag]]
  lappend rows [row $flag $result]
  lappend faults {*}[crossing_faults $flag $result]
  if {[ps [dict get $result delay]] > $worst_delay} {
    set worst_delay [ps [dict get $result delay]]
    set worst_delay_name $flag
  }
}
lappend lines "Single-bit crossings" $header {*}$rows ""
progress [format "worst data delay %.1f ps (%s)" $worst_delay $worst_delay_name]

# Write the corner report
set verdict [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]
set inputs [expr {$kind eq "signoff" ? "$::env(GRAY_NETLIST) with $::env(GRAY_SPEF)" : $::env(GRAY_DATABASE)}]
set report [open $::env(GRAY_REPORT) w]
puts $report "Gray pointer and crossing timing of pbm_port, corner $corner"
puts $report ""
puts $report "Layout: $inputs ($kind)"
puts $report "Constraints: $::env(GRAY_SDC), clocks propagated: $::clock_tree_built"
if {[info exists ::env(GRAY_INJECT_PS)] && $::env(GRAY_INJECT_PS) ne ""} {
  puts $report "Self-test: $::env(GRAY_INJECT_PS) ps assigned to the net into u_ing_fifo wptr bit 2"
}
puts $report "Parasitics: [dict get {signoff {sign-off SPEF of this corner} database {OpenRCX with the kit's one rule set, the same for every corner} development {placement estimate}} $kind]"
puts $report ""
puts $report "Times in ps, late (max) analysis with the SDC's derates, from the launch clock's source edge."
puts $report "launch: launch clock latency at the launching register. data: from its clock pin to the first"
puts $report "synchronizer stage's D pin. arrival: launch + data. early: the early arrival. capture: capture clock"
puts $report "latency. bound slack: slack of the SDC's set_max_delay. Skew is the spread of arrival over a bus."
puts $report "The FIFO entries and the ring's held address and data cross without synchronizers and are not listed."
puts $report "Limits: skew $skew_limit ps, data delay $delay_limit ps."
puts $report ""
foreach line $lines {
  puts $report $line
}
puts $report "Verdict $verdict"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

# Hand the figures to the driver
set summary [open $::env(GRAY_SUMMARY) w]
puts $summary [list corner $corner verdict $verdict skew $worst_skew skew_bus $worst_skew_bus \
                 delay $worst_delay delay_name $worst_delay_name buses [dict size $buses] \
                 crossings [expr {[dict size $singles] + [tcl::mathop::+ {*}[dict values $expected_buses]]}] faults $faults]
close $summary
progress "$verdict, report $::env(GRAY_REPORT)"
exit 0
