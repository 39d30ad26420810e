# NETS AND PINS
proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

proc output_net {name} {
  foreach iterm [[find_cell $name] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "$name drives no net"
}

proc input_net {name pin} {
  set net [[iterm_of [find_cell $name] $pin] getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The net on a pin of the cell that drives a net, checked against the pattern of that cell's master
proc driver_input {net master_pattern pin} {
  set driver [net_driver $net]
  if {![string match $master_pattern [master_of $driver]]} {
    error "net [$net getName] is driven by [master_of $driver], not $master_pattern"
  }
  return [[iterm_of $driver $pin] getNet]
}

# A net named by synthesis, with the master of its driver and, where given, the net on one of the driver's inputs
proc checked_net {name master_pattern from} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set driver [net_driver $net]
  if {![string match $master_pattern [master_of $driver]]} {
    error "net $name is driven by [master_of $driver], not $master_pattern"
  }
  if {$from ne ""} {
    set found 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $from} {
        set found 1
      }
    }
    if {!$found} {
      error "the driver of net $name does not take net [$from getName]"
    }
  }
  return $net
}

# The only load of a net, checked against a master pattern and pin
proc single_load {net master_pattern pin} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "net [$net getName] has [llength $loads] loads, not one"
  }
  set load [lindex $loads 0]
  if {![string match $master_pattern [master_of [$load getInst]]] || [[$load getMTerm] getName] ne $pin} {
    error "net [$net getName] loads [master_of [$load getInst]]/[[$load getMTerm] getName], not $master_pattern/$pin"
  }
  return $load
}

# SIGNALS OF THE CHANGE
set signals [dict create]

proc set_signal {name net} {
  global signals
  dict set signals $name $net
}

proc signal {name} {
  global signals
  if {![dict exists $signals $name]} {
    error "no signal $name"
  }
  return [dict get $signals $name]
}

proc signal_names {} {
  global signals
  return [dict keys $signals]
}

# TIMING THROUGH A NET
proc sta_pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc net_load_pins {net_name} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc through_slack {pin_names corner delay} {
  set pins {}
  foreach name $pin_names {
    lappend pins {*}[get_pins -quiet [sta_pattern $name]]
  }
  if {![llength $pins]} {
    return "-"
  }
  set paths [find_timing_paths -through $pins -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# SPARES
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centre_of_cells {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [cell_centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc point_um {point} {
  return [list [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

set used_spares [dict create]
# Spares that a change must not take, such as one whose pin the held wires shut in
set excluded_spares {}
# Name of the change's new nets: the prefix and the gate's name
set new_net_prefix change_
# The registers that a group of gates taps, as a point in database units, and where set, the ring around it in um
# from which the group's spares must come
set spare_anchor {}
set spare_ring {}

proc anchor_distance {x y} {
  global spare_anchor
  if {$spare_anchor eq ""} {
    return ""
  }
  lassign $spare_anchor anchor_x anchor_y
  return [expr {hypot($x - $anchor_x, $y - $anchor_y) / 1000.0}]
}

proc nearest_spare {kind point} {
  global used_spares excluded_spares spare_ring
  lassign $point x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_($kind)\$" $name] || [dict exists $used_spares $name] || $name in $excluded_spares} {
      continue
    }
    lassign [cell_centre $inst] cell_x cell_y
    if {$spare_ring ne ""} {
      set from_anchor [anchor_distance $cell_x $cell_y]
      if {$from_anchor < [lindex $spare_ring 0] || $from_anchor > [lindex $spare_ring 1]} {
        continue
      }
    }
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind[expr {$spare_ring eq "" ? "" : " in the ring of $spare_ring um"}]"
  }
  return $best
}

# The input pins of each island kind in order
array set kind_inputs {
  invx1   {A}
  invx3   {A}
  bufx2   {A}
  bufx4   {A}
  nand2x1 {A B}
  nor2x1  {A B}
  and2x2  {A B}
  or2x2   {A B}
  xor2x2  {A B}
  ao22x1  {A1 A2 B1 B2}
  aoi22x1 {A1 A2 B1 B2}
  oai22x1 {A1 A2 B1 B2}
}

# A spare's pin leaves its island's tie net for a signal of the change. Spare cells and tie nets are dont_touch,
# which refuses the edit, so the flag is lifted for it and put back.
proc connect_spare_pin {inst pin name} {
  set iterm [iterm_of $inst $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
  }
  $iterm connect [signal $name]
  $inst setDoNotTouch $kept
}

# The free spare of a kind nearest to the cells that drive its inputs, or to a given point in microns. Its output
# gets a new net, named after the gate, which becomes the signal of that name.
proc spare_gate {name kind inputs {near {}}} {
  global used_spares kind_inputs new_net_prefix spare_anchor
  if {$near ne ""} {
    set point [list [expr {[lindex $near 0] * 1000.0}] [expr {[lindex $near 1] * 1000.0}]]
  } else {
    set cells {}
    foreach input $inputs {
      lappend cells [net_driver [signal $input]]
    }
    set point [centre_of_cells $cells]
  }
  set pins $kind_inputs($kind)
  if {[llength $pins] != [llength $inputs]} {
    error "gate $name: $kind takes [llength $pins] inputs, not [llength $inputs]"
  }
  set inst [nearest_spare $kind $point]
  dict set used_spares [$inst getName] [list $name $kind $point $spare_anchor]
  foreach pin $pins input $inputs {
    connect_spare_pin $inst $pin $input
  }
  set net [odb::dbNet_create [ord::get_db_block] $new_net_prefix$name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  set_signal $name $net
  return $net
}

# The free spare flop nearest to a point in database units. It keeps its clock, scan input and enable, and its QN
# stays on its chain link, which becomes the signal of that name.
proc spare_flop {name point} {
  global used_spares spare_anchor
  set inst [nearest_spare {flop_[01]} $point]
  dict set used_spares [$inst getName] [list $name flop $point $spare_anchor]
  set output [[iterm_of $inst QN] getNet]
  if {$output eq "NULL"} {
    error "spare flop [$inst getName] is in no chain"
  }
  set_signal $name $output
  return $inst
}

proc move_load {iterm name} {
  $iterm disconnect
  $iterm connect [signal $name]
}

# One line a used spare: instance, master, function, kind, island, place in microns, the distance from the point it
# was chosen for (along x and y) and the distance from its group's registers (straight)
proc used_spares {} {
  global used_spares spare_anchor
  set lines {}
  dict for {name entry} $used_spares {
    set inst [find_cell $name]
    lassign $entry function kind point anchor
    lassign [cell_centre $inst] x y
    regexp {^spare_([0-9]+)_} $name -> island
    set spare_anchor $anchor
    lappend lines [format "%s %s %s %s %s %.3f %.3f %.1f %.1f" $name [master_of $inst] $function $kind $island \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / 1000.0}] \
      [anchor_distance $x $y]]
  }
  return $lines
}
