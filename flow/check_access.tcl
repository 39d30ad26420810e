set session_start [clock milliseconds]
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold_nets.tcl]

proc report {text} {
  puts "check_access: $text"
}

set access_dir $::env(ACCESS_DIR)
file mkdir $access_dir
set database $::env(ACCESS_DB)
if {![file readable $database]} {
  report "$level FAIL pins 0, without access 0 (no layout $database)"
  exit 1
}

# LAYOUT
# The top reads the partitions by the views of their routed layouts, as the metal-only stage does.
read_physical_libraries abstract_routed
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report "$level FAIL pins 0, without access 0 (no block in $database)"
  exit 1
}
report "$level reads $database"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_pins {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Spare cells and their tie nets are dont_touch, which refuses an edit, so the flags are lifted for it and put back.
proc detach {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $net_flag
  $inst setDoNotTouch $inst_flag
}

proc attach {iterm net} {
  set inst [$iterm getInst]
  set flag [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $flag
}

# FAULT COPY
# For the check's own trial. With ACCESS_FAULT_PIN (instance/pin) the session covers every metal shape of that pin with
# the layer above, as a special wire of the routed net nearest to the cell, writes the copy to ACCESS_FAULT_DB and
# checks nothing.
if {[info exists ::env(ACCESS_FAULT_PIN)] && $::env(ACCESS_FAULT_PIN) ne ""} {
  if {![regexp {^(.+)/([^/]+)$} $::env(ACCESS_FAULT_PIN) -> instance pin]} {
    report "$level FAIL pins 0, without access 0 (fault pin $::env(ACCESS_FAULT_PIN) is not instance/pin)"
    exit 1
  }
  set inst [$block findInst $instance]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    report "$level FAIL pins 0, without access 0 (no pin $::env(ACCESS_FAULT_PIN))"
    exit 1
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other [$block getInsts] {
    if {[string match spare_* [$other getName]] || [[$other getMaster] getType] ne "CORE"} {
      continue
    }
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {![$other_iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set gap [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$nearest eq "" || $gap < $nearest} {
        set nearest $gap
        set fault_net $net
      }
    }
  }
  if {$nearest eq ""} {
    report "$level FAIL pins 0, without access 0 (no routed net for the fault)"
    exit 1
  }
  set swire [odb::dbSWire_create $fault_net ROUTED]
  set tech [ord::get_db_tech]
  set transform [$inst getTransform]
  set boxes 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
      set rect [odb::Rect]
      $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $rect
      odb::dbSBox_create $swire $above [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
      incr boxes
    }
  }
  if {!$boxes} {
    report "$level FAIL pins 0, without access 0 (no metal shape on $::env(ACCESS_FAULT_PIN))"
    exit 1
  }
  write_db $::env(ACCESS_FAULT_DB)
  report [format "fault: metal of net %s over %d shapes of %s at %.3f %.3f um, in %s" [$fault_net getName] $boxes \
    $::env(ACCESS_FAULT_PIN) [microns $x] [microns $y] $::env(ACCESS_FAULT_DB)]
  exit 0
}

# SPARE CELLS
# Island cells are named spare_<island>_<kind>. The island's input tie only holds the spare inputs low and is no spare.
set checked {}
set gates 0
set flops 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_(.+)$} [$inst getName] -> kind] || $kind eq "input_tie"} {
    continue
  }
  if {[string match flop_* $kind]} {
    incr flops
  } else {
    incr gates
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      lappend checked $iterm
    }
  }
}

# REVISION TIE CELLS
# Of each pair of bit_tie[b] the tie cell without a load is free for a later revision. The database escapes the
# brackets of the names.
set free_ties 0
set pair_notes {}
if {$level eq "supercluster_builder"} {
  array unset pair
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_control_registers\.u_revision\.bit_tie\[([0-9]+)\]\.u_(high|low)$} $name -> bit]} {
      lappend pair($bit) $inst
    }
  }
  foreach bit [lsort -integer [array names pair]] {
    set free {}
    foreach tie $pair($bit) {
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && ([$iterm getNet] eq "NULL" || [net_pins [$iterm getNet]] == 1)} {
          lappend free $iterm
        }
      }
    }
    if {[llength $pair($bit)] != 2 || [llength $free] != 1} {
      lappend pair_notes "bit $bit: [llength $pair($bit)] tie cells, [llength $free] free"
    }
    foreach iterm $free {
      lappend checked $iterm
      incr free_ties
    }
  }
  report "revision pairs: [array size pair], free tie cells: $free_ties; notes: [llength $pair_notes] $pair_notes"
}
report "spare gates: $gates, spare flops: $flops, free tie cells: $free_ties, signal pins: [llength $checked]"
if {$gates + $flops == 0 || ($level eq "supercluster_builder" && $free_ties == 0)} {
  report "$level FAIL pins [llength $checked], without access 0 (no spare cells or free tie cells found)"
  exit 1
}

# ROUNDS
# A change that takes a spare moves its inputs off the island's tie net and gives its outputs nets of their own. Those
# nets lose their wires and are routed with every other net held. Round 1 therefore releases the tie nets and the
# floating outputs, and holds every other net. A spare flop keeps its clock, scan enable and chain links unless a
# change moves them, so round 2 releases those nets as well and reads the flops' other pins.
set round_pins(1) {}
set round_pins(2) {}
set floating {}
set released [dict create]
foreach iterm $checked {
  set net [$iterm getNet]
  if {$net eq "NULL" || [net_pins $net] == 1} {
    lappend floating $iterm
    lappend round_pins(1) $iterm
  } elseif {[string match spare_*_low [$net getName]]} {
    dict set released [$net getName] $net
    lappend round_pins(1) $iterm
  } else {
    lappend round_pins(2) $iterm
  }
}
dict for {name net} $released {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A floating pin leaves its loadless net, if it has one, and shares a new net with another floating pin, for the
# router looks into the pins of nets that it routes only. Each pin is paired with one half the list away, in another
# island, so that no two cells side by side share a net.
foreach iterm $floating {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    detach $iterm
  }
}
set floating [lsort -command {apply {{a b} {string compare [pin_name $a] [pin_name $b]}}} $floating]

lassign [hold_nets $block $released] held_nets held_shapes
report "round 1 holds $held_nets nets with $held_shapes shapes, releases [dict size $released] tie nets and\
  [llength $floating] floating pins"

set half [expr {[llength $floating] / 2}]
for {set index 0} {$index < $half} {incr index} {
  set net [odb::dbNet_create $block access_probe_$index]
  set partners [list [lindex $floating $index] [lindex $floating [expr {$index + $half}]]]
  if {$index == $half - 1 && [llength $floating] % 2} {
    lappend partners [lindex $floating end]
  }
  foreach iterm $partners {
    attach $iterm $net
  }
}
if {[llength $floating] == 1} {
  report "$level FAIL pins [llength $checked], without access 0 (one floating pin, no partner for its net)"
  exit 1
}

# Round 2's nets, held in round 1
set round2_nets [dict create]
foreach iterm $round_pins(2) {
  dict set round2_nets [[$iterm getNet] getName] [$iterm getNet]
}

# ACCESS STEP
# Before its first wire the router looks into every pin of the nets that it routes, lists each pin without an access
# point and stops. Only that step is read, so the route after it is cut short. Its log is read back, and a line about
# access points that is not understood fails the check. A run that lists pins is repeated with them taken off their
# nets, until the router passes the step, so that a list cut short by the router is completed.
proc access_step {log_file} {
  global bottom_routing_layer top_routing_layer level
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[catch {global_route -allow_congestion} message]} {
    return -code error "global route stopped: $message"
  }
  file delete $log_file
  log_begin $log_file
  set status [catch {detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer($level) \
    -droute_end_iter 0 -verbose 0} message]
  log_end
  set listed [dict create]
  set log [open $log_file]
  while {[gets $log line] >= 0} {
    if {![string match -nocase "*access point*" $line]} {
      continue
    }
    if {![regexp {No access point for (\S+)/([^/\s]+) \(([^)]+)\)} $line -> instance pin master]} {
      close $log
      return -code error "unread line in $log_file: $line"
    }
    dict set listed "$instance/$pin" $master
  }
  close $log
  if {$status && ![dict size $listed]} {
    return -code error "router stopped: $message"
  }
  return $listed
}

# A pin left alone on its net is not looked into, so such a checked pin joins the other lone ones on a net of their
# own, or a probe net.
proc take_off {names attempt} {
  global block checked_names
  set touched {}
  foreach name $names {
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $instance]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL" || [$iterm getNet] eq "NULL"} {
      return -code error "listed pin $name not found"
    }
    lappend touched [$iterm getNet]
    detach $iterm
  }
  set lone {}
  foreach net [lsort -unique $touched] {
    if {[net_pins $net] == 1 && [llength [$net getITerms]] == 1} {
      set iterm [lindex [$net getITerms] 0]
      if {[dict exists $checked_names [string map {\\ {}} [pin_name $iterm]]]} {
        lappend lone $iterm
      }
    }
  }
  if {![llength $lone]} {
    return
  }
  set net ""
  if {[llength $lone] == 1} {
    foreach probe [$block getNets] {
      if {[string match access_probe_* [$probe getName]] && [net_pins $probe] > 1} {
        set net $probe
        break
      }
    }
  }
  if {$net eq ""} {
    if {[llength $lone] == 1} {
      return -code error "[pin_name [lindex $lone 0]] alone, with no net to join"
    }
    set net [odb::dbNet_create $block access_probe_again_$attempt]
  }
  foreach iterm $lone {
    detach $iterm
    attach $iterm $net
  }
}

set checked_names [dict create]
foreach iterm $checked {
  dict set checked_names [string map {\\ {}} [pin_name $iterm]] $iterm
}
set_level_routing_layers
set faults {}
set without [dict create]
set others [dict create]
set rounds [expr {[llength $round_pins(2)] ? 2 : 1}]
set attempts_limit 4
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round == 2} {
    dict for {name net} $round2_nets {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
    }
    report "round 2 releases [dict size $round2_nets] nets of the spare flops' clock, scan enable and chain pins"
  }
  for {set attempt 1} {$attempt <= $attempts_limit} {incr attempt} {
    set round_start [clock milliseconds]
    if {[catch {access_step $access_dir/round_${round}_$attempt.log} listed]} {
      lappend faults "round $round: $listed"
      break
    }
    report [format "round %d, run %d: %d pins, %d listed without access, %.1f s" $round $attempt \
      [llength $round_pins($round)] [dict size $listed] [expr {([clock milliseconds] - $round_start) / 1000.0}]]
    dict for {name master} $listed {
      set plain [string map {\\ {}} $name]
      if {[dict exists $checked_names $plain]} {
        if {![dict exists $without $plain]} {
          dict set without $plain [list [dict get $checked_names $plain] $round]
        }
      } elseif {![dict exists $others $plain]} {
        dict set others $plain [list $master $round]
      }
    }
    if {![dict size $listed]} {
      break
    }
    if {$attempt == $attempts_limit} {
      lappend faults "round $round: pins still listed without access after $attempts_limit runs"
      break
    }
    if {[catch {take_off [dict keys $listed] $attempt} message]} {
      lappend faults "round $round: $message"
      break
    }
  }
  if {[llength $faults]} {
    break
  }
}

# PINS WITHOUT ACCESS
# Held nets within 0.1 um of the first 50 pins, on M1 to M2
set margin [dbu 0.1]
set near_layers {M1 V1 M2}
set windows {}
foreach name [lrange [dict keys $without] 0 49] {
  set box [[lindex [dict get $without $name] 0] getBBox]
  lappend windows [list $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
    [expr {[$box yMax] + $margin}]]
}
array unset near
if {[llength $windows]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        foreach window $windows {
          lassign $window name x_min y_min x_max y_max
          if {[$sbox xMax] < $x_min || [$sbox xMin] > $x_max || [$sbox yMax] < $y_min || [$sbox yMin] > $y_max} {
            continue
          }
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            set layer [expr {$via eq "NULL" ? [[$sbox getBlockVia] getName] : [$via getName]}]
          } else {
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni $near_layers} {
              continue
            }
          }
          lappend near($name) "[$net getName] $layer"
        }
      }
    }
  }
}
dict for {name entry} $without {
  lassign $entry iterm round
  set box [$iterm getBBox]
  set held_near {}
  if {[info exists near($name)]} {
    set layers [dict create]
    foreach item [lsort -unique $near($name)] {
      dict lappend layers [lindex $item 0] [lindex $item 1]
    }
    dict for {net list} $layers {
      lappend held_near "$net ([join $list { }])"
    }
  }
  report [format "without access: %s (%s) at %.3f %.3f um, round %d, held nets near: %s" $name \
    [[[$iterm getInst] getMaster] getName] [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]] $round [expr {[llength $held_near] ? [join $held_near ", "] : "none"}]]
}
dict for {name entry} $others {
  lassign $entry master round
  report "other pin without access on a released net: $name ($master), round $round"
}

set pin_count [llength $checked]
set missing [dict size $without]
report [format "time: %.1f s" [expr {([clock milliseconds] - $session_start) / 1000.0}]]
if {$missing} {
  lappend faults "$missing spare pins without access"
}
if {[llength $faults]} {
  report "$level FAIL pins $pin_count, without access $missing ([join $faults {; }])"
  exit 1
}
report "$level PASS pins $pin_count, without access $missing"
