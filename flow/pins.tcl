# Pin placement helpers

# Ports matching each pattern in turn, bus bits in ascending order
proc pin_list {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend matched $name
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Ports of one interface: single bits first, then buses, each in name order
proc pin_group {prefix} {
  set block [ord::get_db_block]
  set bits {}
  set buses {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string first $prefix $name] != 0 || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[string match {*\[*\]} $name]} {
      lappend buses $name
    } else {
      lappend bits $name
    }
  }
  if {$bits eq {} && $buses eq {}} {
    error "no port starts with $prefix"
  }
  return [concat [lsort -dictionary $bits] [lsort -dictionary $buses]]
}

# Nearest track of a layer to a coordinate across its direction
proc snap_to_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set dbu [expr {round($coordinate * [$block getDbUnitsPerMicron])}]
  set index [expr {max(0, min($count - 1, round(double($dbu - $origin) / $step)))}]
  return [expr {double($origin + $index * $step) / [$block getDbUnitsPerMicron]}]
}

# Spread pins evenly along an edge from one coordinate to another
# A "-" in the list leaves one empty slot between groups.
proc place_edge_pins {edge layer names from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set x_high [expr {double([$die xMax]) / $dbu}]
  set y_high [expr {double([$die yMax]) / $dbu}]
  set length 0.24
  set width [expr {double([[[$block getTech] findLayer $layer] getWidth]) / $dbu}]
  set slots [llength $names]
  set step [expr {$slots > 1 ? ($to - $from) / ($slots - 1) : 0}]
  set used {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    set name [lindex $names $slot]
    if {$name eq "-"} {
      continue
    }
    set along [snap_to_track $layer [expr {$from + $slot * $step}]]
    if {[dict exists $used $along]} {
      error "pins $name and [dict get $used $along] share a track at $along on $edge"
    }
    dict set used $along $name
    switch $edge {
      west  { set location [list [expr {$length / 2}] $along] }
      east  { set location [list [expr {$x_high - $length / 2}] $along] }
      south { set location [list $along [expr {$length / 2}]] }
      north { set location [list $along [expr {$y_high - $length / 2}]] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $length $width]
    } else {
      set size [list $width $length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
  puts "placed [llength [dict keys $used]] pins on the $edge edge, $layer, from $from to $to um"
}

# Fail on any signal port without a placed pin
proc check_pins_placed {block} {
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne {}} {
    error "[llength $missing] ports have no pin: [lrange $missing 0 9]"
  }
  puts "every signal port has a placed pin"
}
