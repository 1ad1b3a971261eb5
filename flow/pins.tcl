proc ports_named {patterns {direction ""}} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$direction ne "" && [$bterm getIoType] ne $direction} continue
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc track_positions {layer_name lo hi} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set scale [$block getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set positions {}
  foreach track $tracks {
    set at [expr {double($track) / $scale}]
    if {$at >= $lo && $at <= $hi} {
      lappend positions $at
    }
  }
  return $positions
}

# M5 tracks at least 0.12 um clear of a pair of M5 straps; a pin any closer makes the grid cut the
# strap short of the edge rows. The offset is the centre of the first strap, the pair is 0.312 wide.
proc clear_of_straps {positions} {
  set pitch $::env(GRID_M5_PITCH)
  set offset $::env(GRID_M5_OFFSET)
  set clear {}
  foreach at $positions {
    set phase [expr {fmod($at - $offset + 0.2, $pitch)}]
    if {$phase < 0} {
      set phase [expr {$phase + $pitch}]
    }
    if {$phase > 0.6} {
      lappend clear $at
    }
  }
  return $clear
}

# horizontal tracks at least 0.06 um from a row edge, away from the grid's via stacks on the rails
proc clear_of_rails {positions} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set height [expr {double([[$row getSite] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set clear {}
  foreach at $positions {
    set phase [expr {fmod($at, $height)}]
    if {$phase > 0.06 && $phase < $height - 0.06} {
      lappend clear $at
    }
  }
  return $clear
}

# spread pins evenly over one stretch of an edge, each on a routing track
proc spread_pins {names layer edge lo hi {depth 0.24}} {
  set count [llength $names]
  if {$count == 0} return
  set tracks [track_positions $layer $lo $hi]
  if {$layer eq "M5"} {
    set tracks [clear_of_straps $tracks]
  } else {
    set tracks [clear_of_rails $tracks]
  }
  if {[llength $tracks] < 2 * $count} {
    error "spread_pins: $count pins do not fit on $edge between $lo and $hi um"
  }
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set step [expr {double([llength $tracks]) / $count}]
  set size [expr {$layer in {M4 M5} ? 0.024 : 0.032}]
  for {set index 0} {$index < $count} {incr index} {
    set along [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / $scale}]] ; set shape [list $size $depth] }
      north { set location [list $along [expr {[$die yMax] / $scale}]] ; set shape [list $size $depth] }
      west  { set location [list [expr {[$die xMin] / $scale}] $along] ; set shape [list $depth $size] }
      east  { set location [list [expr {[$die xMax] / $scale}] $along] ; set shape [list $depth $size] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $shape -force_to_die_boundary
  }
}

proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend loose [$bterm getName]
    }
  }
  if {[llength $loose]} {
    error "pins without a place: [lrange $loose 0 19]"
  }
}

proc without {names excluded} {
  lmap name $names { if {$name in $excluded} continue ; set name }
}
