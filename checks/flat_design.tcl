# Flat design loading for the cross-hierarchy checks

set repository [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Read a setting from the environment with a default
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop a session that cannot judge
# The driver reads the exit status, so every input error ends the session with 2.
proc give_up {message} {
  puts "ERROR $message"
  exit 2
}

# Name the inputs of both levels
proc level_inputs {corner} {
  global repository
  set signoff $repository/build/signoff
  set inputs [dict create]
  dict set inputs top_netlist [setting FLAT_TOP_NETLIST $signoff/saar_pbm/layout/final.v]
  dict set inputs port_netlist [setting FLAT_PORT_NETLIST $signoff/pbm_port/layout/final.v]
  dict set inputs top_spef [setting FLAT_TOP_PARASITICS $signoff/saar_pbm/parasitics]/$corner.spef
  dict set inputs port_spef [setting FLAT_PORT_PARASITICS $signoff/pbm_port/parasitics]/$corner.spef
  return $inputs
}

# Read the cell and SRAM views of one corner
proc read_corner_views {corner} {
  global platform
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach {kind stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set base $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${stamp}.lib
      set found [glob -nocomplain $base $base.gz]
      if {$found eq ""} {
        give_up "no Liberty view $base"
      }
      read_liberty [lindex $found 0]
    }
  }
  foreach sram {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
    read_liberty $platform/lib/NLDM/$sram.lib
  }
}

# Link the top over the partition netlist
# The partition's abstract is never read, so that every u_portN links to the netlist module.
proc link_flat {inputs} {
  foreach key {port_netlist top_netlist} {
    set file [dict get $inputs $key]
    if {![file readable $file]} {
      give_up "missing netlist $file"
    }
    puts "reading $file"
    read_verilog $file
  }
  link_design saar_pbm
  foreach port {0 1 2 3} {
    set instance [get_cells u_port$port]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne "pbm_port"} {
      give_up "u_port$port is not linked to the pbm_port netlist"
    }
  }
  puts "linked saar_pbm: [llength [get_cells -hierarchical *]] instances"
}

# Read one SPEF file, stopping on any reader warning
# A net or pin the netlist lacks means the file belongs to another version of the layout.
proc read_parasitics_file {file args} {
  puts "reading $file $args"
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  set warnings [regexp -all -line {^Warning} $text]
  puts -nonewline [join [lrange [split $text \n] 0 9] \n]
  if {$failed} {
    give_up "reading $file failed: $message"
  }
  if {$warnings} {
    give_up "$warnings warnings reading $file, so it does not match the netlist"
  }
}

# Read the top's parasitics, then the partition's once per instance
# The top's file must come first, because reading it rebuilds each boundary net from scratch,
# and each partition file then adds its own side of that net.
proc read_flat_parasitics {inputs} {
  foreach key {top_spef port_spef} {
    if {![file readable [dict get $inputs $key]]} {
      give_up "missing parasitics [dict get $inputs $key]"
    }
  }
  read_parasitics_file [dict get $inputs top_spef]
  foreach port {0 1 2 3} {
    read_parasitics_file [dict get $inputs port_spef] -path u_port$port
  }
}

# Stop unless every driver with a load has its wires annotated
# Tie cells and outputs without a load have no wire in a routed layout.
proc require_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  set partial 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} {
      continue
    }
    if {$line eq "" || [string match "Found *" $line]} {
      continue
    }
    set pin [get_pins -quiet $line]
    if {$pin ne ""} {
      set cell [get_cells -of_objects $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[string match TIE* [get_property $cell ref_name]]} {
        continue
      }
      if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] < 2} {
        continue
      }
    }
    lappend missing $line
  }
  puts "parasitics: [llength $missing] unannotated drivers besides tie cells, $partial partially annotated"
  if {[llength $missing] || $partial} {
    give_up "drivers without parasitics: [lrange $missing 0 9]"
  }
}

# Read the sign-off constraints of one mode with the clocks propagated
proc read_mode_constraints {mode} {
  global repository
  set ::clock_tree_built 1
  set sdc $repository/constraints/saar_pbm.$mode.sdc
  if {[info exists ::env(PBM_CONSTRAINTS_DIR)] && [file normalize $::env(PBM_CONSTRAINTS_DIR)] ne [file dirname $sdc]} {
    give_up "PBM_CONSTRAINTS_DIR points away from [file dirname $sdc]"
  }
  puts "reading $sdc"
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      give_up "clock [get_name $clock] is ideal after the constraints"
    }
  }
}

# Collect the exception commands of a partition constraint file and the files it sources
proc partition_exceptions {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string index $line end] eq "\\"} {
      give_up "continued line in $file: $line"
    }
    if {[regexp {^source \$constraints_dir/(\S+)$} $line -> name]} {
      lappend found {*}[partition_exceptions [file join [file dirname $file] $name]]
    } elseif {[regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups|disable_timing)\M} $line]} {
      lappend found $line
    }
  }
  return $found
}

# Read a constraint file with the files it sources, as one text
proc read_constraint_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set all $text
  foreach line [split $text \n] {
    if {[regexp {^\s*source \$constraints_dir/(\S+)$} $line -> name]} {
      append all \n [read_constraint_text [file join [file dirname $file] $name]]
    }
  }
  return $all
}

# Tell whether every variable that an exception line uses is set from get_cells -hierarchical
proc hierarchical_objects {line text} {
  set names [regexp -all -inline {\$([A-Za-z_]+)} $line]
  if {[llength $names] == 0} {
    return 0
  }
  foreach {match name} $names {
    if {![regexp "(^|\n)\\s*set $name \\\[get_cells -hierarchical " $text]} {
      return 0
    }
  }
  return 1
}

# Apply the partition's clock exceptions to every instance
# The top's constraints see the partition through its timing model, which holds no path between the
# partition's own clocks, so they carry no bound for those crossings. Flat, the crossings appear as
# paths between mclk and pclkN with no common period, so the partition's bounds are applied here, with
# pclk renamed to each instance's clock. An exception that names pins, cells, ports or nets can't be
# mapped this way and stops the session, unless the top's constraints of the mode hold the same line
# on objects that they gather through the whole hierarchy: read flat, the top's line then covers the
# partitions' instances as well (the scan flops' D inputs in shift).
proc promote_partition_exceptions {mode} {
  global repository
  set count 0
  set top_file $repository/constraints/saar_pbm.$mode.sdc
  set top_lines [partition_exceptions $top_file]
  set top_text [read_constraint_text $top_file]
  foreach line [partition_exceptions $repository/constraints/pbm_port.$mode.sdc] {
    if {[regexp {get_(pins|cells|ports|nets)} $line]} {
      if {[lsearch -exact $top_lines $line] >= 0 && [hierarchical_objects $line $top_text]} {
        puts "partition exception already in the top's constraints, through the hierarchy: $line"
        continue
      }
      give_up "partition exception names design objects: $line"
    }
    if {[regexp {\mpclk\M} $line]} {
      foreach port {0 1 2 3} {
        set mapped [regsub -all {\mpclk\M} $line pclk$port]
        puts "partition exception: $mapped"
        eval $mapped
        incr count
      }
    } else {
      puts "partition exception: $line"
      eval $line
      incr count
    }
  }
  puts "applied $count partition exceptions for $mode"
}

# Check that the session's time unit is the picosecond
proc require_picoseconds {} {
  if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
    give_up "time unit is [sta::unit_scale time] s, not 1 ps"
  }
}

# Say whether this is a development run without parasitics
proc development_run {} {
  return [expr {[setting FLAT_WITHOUT_PARASITICS 0] eq "1"}]
}

# Write the result line and end the check
proc finish {key verdict figures code} {
  global repository
  set directory [setting CHECKS_DIR $repository/build/checks]
  file mkdir $directory
  set line "RESULT $key $verdict $figures"
  set channel [open $directory/$key.result w]
  puts $channel $line
  close $channel
  puts $line
  exit $code
}

# Run one sta session per mode and corner and collect their summaries
# A session that ends badly or prints no summary leaves the check unable to judge.
proc run_sessions {script key sessions} {
  global repository
  set directory [setting CHECKS_DIR $repository/build/checks]
  file mkdir $directory
  set limit [setting FLAT_SESSION_TIMEOUT 1200]
  set summaries [dict create]
  foreach session $sessions {
    lassign $session mode corner
    set log $directory/${key}_${mode}_${corner}.log
    puts "session $mode $corner started, log $log"
    set started [clock seconds]
    set ::env(FLAT_SESSION) $session
    set pipe [open "|timeout $limit sta -no_init -no_splash -threads 2 -exit $script 2>@1" r]
    set output [open $log w]
    set summary ""
    set error "no summary"
    while {[gets $pipe line] >= 0} {
      puts $output $line
      flush $output
      if {[string match "SUMMARY *" $line]} {
        set summary [string range $line 8 end]
      }
      if {[regexp {^(ERROR|Error) (.*)} $line -> kind reason]} {
        set error $reason
      }
      puts [format "%5d s  %s" [expr {[clock seconds] - $started}] $line]
    }
    close $output
    unset ::env(FLAT_SESSION)
    set status 0
    if {[catch {close $pipe} message options]} {
      set code [dict get $options -errorcode]
      set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 1}]
    }
    set elapsed [expr {[clock seconds] - $started}]
    puts "session $mode $corner ended with status $status after $elapsed s"
    if {$status == 124} {
      return -code error "session $mode $corner timed out after $limit s"
    }
    if {$status != 0 || $summary eq ""} {
      return -code error "session $mode $corner ended with status $status: $error"
    }
    dict set summary seconds $elapsed
    dict set summaries $session $summary
  }
  return $summaries
}

# Name the sessions of a run, all of them unless FLAT_SESSIONS picks some (func_SS shift_FF ...)
proc chosen_sessions {all} {
  set chosen [setting FLAT_SESSIONS ""]
  if {$chosen eq ""} {
    return $all
  }
  set sessions {}
  foreach name $chosen {
    set session [split $name _]
    if {$session ni $all} {
      give_up "unknown session '$name'"
    }
    lappend sessions $session
  }
  return $sessions
}
