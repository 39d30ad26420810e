# PORT QUERIES
proc port_bits {base} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || ([regexp {^(.*)\[[0-9]+\]$} $name -> stem] && $stem eq $base)} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc ports_of {bases} {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  return $names
}

proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    if {$a ne ""} {
      lappend merged $a
    }
    if {$b ne ""} {
      lappend merged $b
    }
  }
  return $merged
}

# Output and input of the same exchange signal sit side by side, so that the wire to the
# mirrored neighbour crosses the channel with one jog.
proc exchange_pairs {link fields} {
  set pins {}
  foreach field $fields {
    lappend pins {*}[interleave [port_bits xchg_${link}_${field}_out] [port_bits xchg_${link}_${field}_in]]
  }
  return $pins
}

proc exchange_word {link word} {
  set pins {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set index [expr {16 * $word + $bit}]
    lappend pins "xchg_${link}_data_out\[$index\]" "xchg_${link}_data_in\[$index\]"
  }
  return $pins
}

proc blanks {count} {
  return [lrepeat $count ""]
}

# EDGE PLACEMENT
proc edge_tracks {layer_name edge low high} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  if {$edge eq "north" || $edge eq "south"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  set low_dbu [dbu $low]
  set high_dbu [dbu $high]
  set tracks {}
  foreach coordinate $coordinates {
    if {$coordinate >= $low_dbu && $coordinate <= $high_dbu} {
      lappend tracks $coordinate
    }
  }
  return $tracks
}

# Spreads the slots evenly over the tracks between low and high (microns along the edge);
# an empty slot leaves room, so a gap between groups is a run of blanks.
proc place_pin_run {slots edge layer low high} {
  set count [llength $slots]
  if {$count == 0} {
    return
  }
  set tracks [edge_tracks $layer $edge $low $high]
  if {$count == 1} {
    set step 0.0
    set first [expr {([llength $tracks] - 1) / 2}]
  } else {
    set step [expr {double([llength $tracks] - 1) / ($count - 1)}]
    set first 0
  }
  if {$count > 1 && $step < $::pin_min_tracks} {
    error "$edge edge, $layer: $count slots need [expr {$count * $::pin_min_tracks}] tracks between $low and $high um, [llength $tracks] exist"
  }
  set die [[ord::get_db_block] getDieArea]
  set slot_index 0
  foreach slot $slots {
    set position [microns [lindex $tracks [expr {$first + int(floor($slot_index * $step + 0.5))}]]]
    incr slot_index
    if {$slot eq ""} {
      continue
    }
    switch $edge {
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position [microns [$die yMin]]]}
      east {set location [list [microns [$die xMax]] $position]}
      west {set location [list [microns [$die xMin]] $position]}
    }
    place_pin -pin_name $slot -layer $layer -location $location -force_to_die_boundary
  }
}

# Every signal port must have been given a side.
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no place in the pin plan: [lrange $missing 0 20]"
  }
}
