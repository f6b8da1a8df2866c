# Fill, final database and reports

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_balance.tcl
load_stage_corners $build/$::env(FINAL_SOURCE).odb
set block [ord::get_db_block]

# Time the scan lockups from their clock pin only
# The flow loads both modes on the same roots, and the timer then lent a lockup latch a whole phase of
# its functional clock and reported a crossing miss of about 450 ps that neither sign-off mode has. In
# shift their data arrives before they open, so they lend no time there either.
set_disable_timing -from D -to Q [get_cells scan_lockup_*]

# Escape the brackets of the names that the stitcher made
# Synthesis escapes the brackets in its names, and a bare one reads as a bus bit in the SPEF, which left
# the stitched scan nets without parasitics at sign-off. A port's own net takes the port's name.
proc escape_brackets {name} {
  return [string map {[ \\[ ] \\]} $name]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {(^|[^\\])\[} $name]} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] == 1} {
    set port [[lindex $bterms 0] getName]
    if {$name ne $port && [$block findNet $port] eq "NULL"} {
      $net rename $port
    }
  } elseif {[llength $bterms] == 0} {
    $net rename [escape_brackets $name]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {(^|[^\\])\[} $name]} {
    $inst rename [escape_brackets $name]
  }
}

# Fill the gaps between cells
# Each threshold flavor has its own implant, so each gets fill of its own flavor.
set fill_masters {}
foreach flavor {R L SL} {
  foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${kind}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
# Release the scan lockups, kept from resizing through the repairs, since global_connect skips a cell
# that is marked dont_touch and left their supply pins open.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
global_connect
check_supply_connections $block
check_placement -verbose

# Write the final views
# Extraction drops the router's patches, so the views are written first.
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# Report timing with extracted wires
# The fill is taken out again first, since the area figures count cells only.
remove_fillers
# Extraction fills the extractor's own store; the timer reads the wires only from a SPEF. Without
# read_spef every routed net was timed as pin loads alone (33,612 drivers of the partition unannotated),
# and this stage's reports were that optimistic (top setup -40.3 ps against sign-off's -218.4 ps at SS,
# commit d7f332e).
extract_routed_parasitics
write_spef $build/6_final.spef
read_spef -corner SS $build/6_final.spef
read_spef -corner FF $build/6_final.spef
report_parasitic_annotation
# The budgets that count from the mean clock arrival take it over the routed wires
propagate_clocks
set_disable_timing -from D -to Q [get_cells scan_lockup_*]
report_clock_arrivals SS
report_clock_arrivals FF
write_stage_reports $block 6_final
