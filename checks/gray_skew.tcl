#!/usr/bin/env tclsh
# Gray pointer skew check

set key gray_skew
set checks [file dirname [file normalize [info script]]]
set repository [file dirname $checks]
set build $repository/build
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$flow_home/platforms/asap7"}]
set time_limit 1800
set kind signoff
set database ""
set inject ""
set self_test 0

set usage "usage: tclsh checks/gray_skew.tcl \[-database\] \[-development ODB\] \[-inject PS\] \[-self-test\]"
for {set index 0} {$index < [llength $argv]} {incr index} {
  switch -- [lindex $argv $index] {
    -database { set kind database }
    -development { set kind development; set database [file normalize [lindex $argv [incr index]]] }
    -inject { set inject [lindex $argv [incr index]] }
    -self-test { set self_test 1 }
    default { puts $usage; exit 2 }
  }
}
if {$inject ne "" && (![string is double -strict $inject] || $inject <= 0)} {
  puts $usage
  exit 2
}

# Run the check with a delay on one pointer bit
# The bit's net gets 200 ps on top of its own delay, which must break the 150 ps skew limit.
if {$self_test} {
  set command [list tclsh $checks/gray_skew.tcl -inject [expr {$inject eq "" ? 200 : $inject}]]
  if {$kind eq "database"} {
    lappend command -database
  } elseif {$kind eq "development"} {
    lappend command -development $database
  }
  puts "$key self-test: $command"
  set pipe [open "|$command 2>@1" r]
  set failed 0
  while {[gets $pipe line] >= 0} {
    puts $line
    if {[string match "RESULT $key FAIL *" $line]} {
      set failed 1
    }
  }
  set status 0
  if {[catch {close $pipe} message options] && [lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  if {$failed} {
    puts "$key self-test: the check failed on the injected delay, as it must"
    exit 0
  }
  if {$status == 2} {
    puts "$key self-test: the check could not judge the injected run"
    exit 2
  }
  puts "$key self-test: the check did not fail on the injected delay"
  exit 1
}

# Keep every trial run out of the sign-off results
# A development layout or an injected delay can only show a failure, so it writes beside the scratch files.
set scratch $build/graychk
if {$inject ne ""} {
  set result_dir $scratch/inject
} elseif {$kind eq "development"} {
  set result_dir $scratch/development
} else {
  set result_dir $build/checks
}
file mkdir $result_dir $scratch
file delete -force $result_dir/$key.result $result_dir/$key.result.error

proc verdict {word figures} {
  global key result_dir
  set line "RESULT $key $word $figures"
  puts $line
  set file [open $result_dir/$key.result w]
  puts $file $line
  close $file
}

proc cannot_judge {message} {
  global key result_dir
  puts "$key: cannot judge: $message"
  set file [open $result_dir/$key.result.error w]
  puts $file "cannot judge: $message"
  close $file
  exit 2
}

# Name the inputs of each corner
set sdc $repository/constraints/pbm_port.func.sdc
set inputs [list $sdc $checks/gray_corner.tcl $repository/flow/common.tcl]
switch $kind {
  signoff {
    set netlist $build/signoff/pbm_port/layout/final.v
    lappend inputs $netlist $build/signoff/pbm_port/parasitics/SS.spef $build/signoff/pbm_port/parasitics/FF.spef
  }
  database {
    set database $build/pbm_port/6_final.odb
    lappend inputs $database $platform/rcx_patterns.rules
  }
  development {
    lappend inputs $database
  }
}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    cannot_judge "missing $file"
  }
}
foreach tool {sta openroad timeout} {
  if {[auto_execok $tool] eq ""} {
    cannot_judge "missing tool $tool"
  }
}

# Clocks are ideal before the tree is built
set propagated [expr {$kind ne "development" || ![string match {[123]_*} [file tail $database]]}]

# Time each corner in a session of its own
set summaries {}
foreach corner {SS FF} {
  set summary_file $scratch/${key}_$corner.summary
  set log_file $result_dir/${key}_$corner.log
  file delete -force $summary_file
  set environment [list GRAY_CORNER=$corner GRAY_SOURCE=$kind GRAY_SDC=$sdc GRAY_PROPAGATED=$propagated \
                     GRAY_REPORT=$result_dir/${key}_$corner.rpt GRAY_SUMMARY=$summary_file \
                     GRAY_SCRATCH=$scratch GRAY_INJECT_PS=$inject PLATFORM_DIR=$platform]
  if {$kind eq "signoff"} {
    lappend environment GRAY_NETLIST=$netlist GRAY_SPEF=$build/signoff/pbm_port/parasitics/$corner.spef
    set tool [list sta -no_init -no_splash -threads 2 -exit]
  } else {
    lappend environment GRAY_DATABASE=$database
    set tool [list openroad -no_init -threads 2 -exit]
  }
  puts "$key: timing $corner, log $log_file"
  set start [clock seconds]
  set log [open $log_file w]
  set pipe [open "|env $environment timeout $time_limit $tool $checks/gray_corner.tcl 2>@1" r]
  set reason ""
  while {[gets $pipe line] >= 0} {
    puts $log $line
    if {[regexp {^(gray_skew |ERROR|Error)} $line]} {
      puts $line
    }
    if {[regexp {^(ERROR|Error:) (.*)} $line -> word message]} {
      set reason $message
    }
  }
  set status 0
  if {[catch {close $pipe} message options]} {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
  }
  close $log
  puts "$key: $corner took [expr {[clock seconds] - $start}] s"
  if {$status == 124} {
    cannot_judge "the $corner session ran over $time_limit s"
  }
  if {$status != 0} {
    cannot_judge "the $corner session ended with status $status: $reason (log $log_file)"
  }
  if {[catch {
    set file [open $summary_file r]
    set summary [read $file]
    close $file
    dict get $summary verdict
  }]} {
    cannot_judge "the $corner session left no summary"
  }
  dict set summaries $corner $summary
}

# Combine the corners
set failed {}
set figures {}
dict for {corner summary} $summaries {
  if {[dict get $summary verdict] ne "PASS"} {
    lappend failed $corner
  }
  lappend figures [format "%s skew %.1f ps, delay %.1f ps" $corner [dict get $summary skew] [dict get $summary delay]]
  foreach fault [dict get $summary faults] {
    puts "$key: $corner $fault"
  }
}
set counts "[dict get $summary buses] buses, [dict get $summary crossings] crossings"
set figures "[join $figures {; }] (limits skew 150 ps, delay 800 ps; $counts)"

# Never pass a development layout or an injected delay
if {$failed ne {}} {
  verdict FAIL $figures
} elseif {$kind eq "development" || $inject ne ""} {
  cannot_judge "limits met on a trial run, which never passes: $figures"
} else {
  verdict PASS $figures
}
exit 0
