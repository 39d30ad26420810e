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
    return ""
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

# A net named by synthesis, with the master of its driver and, where given, the net on one of the driver's inputs
proc checked_net {name master_pattern from} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set driver [net_driver $net]
  set master [[$driver getMaster] getName]
  if {![string match $master_pattern $master]} {
    error "net $name is driven by $master, not $master_pattern"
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

proc net_load {net master_pattern pin} {
  foreach iterm [$net getITerms] {
    if {[string match $master_pattern [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  error "net [$net getName] has no load $master_pattern/$pin"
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

set used_spares [dict create]

# The free spare nearest to a point in database units, of any kind that matches the pattern
proc nearest_spare {pattern point} {
  global used_spares
  lassign $point x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\[0-9\]+_($pattern)\$" $name] || [dict exists $used_spares $name]} {
      continue
    }
    lassign [cell_centre $inst] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of $pattern"
  }
  return [list $best [expr {$best_distance / 1000.0}]]
}

# Each function with the island kinds that can make it, and the kind's pins for each input in order. A four-input
# gate with its inputs paired serves as a two-input one.
array set realizations {
  nand2 {nand2x1 {A B} oai22x1 {{A1 A2} {B1 B2}}}
  nor2  {nor2x1 {A B} aoi22x1 {{A1 A2} {B1 B2}}}
  or2   {or2x2 {A B} ao22x1 {{A1 A2} {B1 B2}}}
  and2  {and2x2 {A B}}
  ao22  {ao22x1 {A1 A2 B1 B2}}
  aoi22 {aoi22x1 {A1 A2 B1 B2}}
  inv   {invx1 {A} invx3 {A}}
  invx3 {invx3 {A}}
  bufx4 {bufx4 {A}}
}

# A spare's pin leaves its island's tie net for a signal of the change. Spare cells and tie nets are dont_touch,
# which refuses the edit, so the flag is lifted for it and put back.
proc connect_spare_pin {inst pin name} {
  set iterm [iterm_of $inst $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_flag [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_flag
  }
  $iterm connect [signal $name]
  $inst setDoNotTouch 1
}

# The spare that makes the function nearest to the cells that drive its inputs, or to a given point in microns. Its output gets a new net, named after the function.
proc spare_gate {name function inputs {near {}}} {
  global used_spares realizations
  if {$near ne ""} {
    set point [list [expr {[lindex $near 0] * 1000.0}] [expr {[lindex $near 1] * 1000.0}]]
  } else {
    set cells {}
    foreach input $inputs {
      lappend cells [net_driver [signal $input]]
    }
    set point [centre_of_cells $cells]
  }
  set kinds [dict keys $realizations($function)]
  lassign [nearest_spare [join $kinds |] $point] inst distance
  regexp {^spare_[0-9]+_(.+)$} [$inst getName] -> kind
  set pins [dict get $realizations($function) $kind]
  if {[llength $pins] != [llength $inputs]} {
    error "function $function takes [llength $pins] inputs, not [llength $inputs]"
  }
  dict set used_spares [$inst getName] [list $name $kind $distance]
  foreach pin_group $pins input $inputs {
    foreach pin $pin_group {
      connect_spare_pin $inst $pin $input
    }
  }
  set net [odb::dbNet_create [ord::get_db_block] masked_flag_$name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setDoNotTouch 1
  return $net
}

# The free spare flop nearest to a cell or a point in database units. It keeps its clock, scan input and enable, and
# its QN stays on its chain link.
proc spare_flop {name near} {
  global used_spares
  if {[llength $near] == 2} {
    set point $near
  } else {
    set point [cell_centre $near]
  }
  lassign [nearest_spare {flop_[01]} $point] inst distance
  dict set used_spares [$inst getName] [list $name flop $distance]
  if {[[iterm_of $inst QN] getNet] eq "NULL"} {
    error "spare flop [$inst getName] is in no chain"
  }
  return $inst
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# One line a used spare: instance, master, function, kind, place in microns and the distance to the point it was
# chosen for
proc used_spares {} {
  global used_spares
  set lines {}
  dict for {name entry} $used_spares {
    set inst [find_cell $name]
    lassign [$inst getLocation] x y
    lassign $entry function kind distance
    lappend lines [format "%s %s %s %.3f %.3f %.1f" $name [[$inst getMaster] getName] $function \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] $distance]
  }
  return $lines
}
