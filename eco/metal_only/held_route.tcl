source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/hold_nets.tcl
source [file join [file dirname [file normalize [info script]]] clock_rule.tcl]

# LIBRARIES
# The partitions are read by the views of their routed layouts, as the top's GDS merge reads them.
read_physical_libraries abstract_routed

# PATCHED LAYOUT
set stage_start [clock seconds]
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

# CHANGED NETS
set changed [dict create]
set list_file [open $::env(CHANGED_NETS)]
set line_number 0
foreach line [split [read $list_file] "\n"] {
  incr line_number
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[regexp {\s} $name]} {
    error "$::env(CHANGED_NETS) line $line_number holds more than one name: $line"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in $::env(HELD_DEF_IN)"
  }
  if {[$net isSpecial]} {
    error "changed net $name is a special net"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires in $::env(HELD_DEF_IN)"
  }
  dict set changed $name $net
}
close $list_file
if {![dict size $changed]} {
  error "$::env(CHANGED_NETS) names no net"
}

# CLOCK RULE AROUND HELD CLOCK WIRES
# A held net keeps only the deck's spacing, so each shape of a clock net with a non-default rule is read before the
# nets are held, and an obstruction wider than the shape by the rule's extra spacing on its layer goes around it.
# The router keeps the deck's spacing from the obstruction, and so the rule's spacing from the clock wire.
set guards {}
set clock_nets 0
foreach net [$block getNets] {
  set rule [clock_rule $net]
  if {$rule eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  incr clock_nets
  foreach box [net_boxes $net] {
    lassign $box layer x_min y_min x_max y_max
    set extra [extra_spacing $rule $layer]
    if {$extra > 0} {
      lappend guards [list $layer [expr {$x_min - $extra}] [expr {$y_min - $extra}] [expr {$x_max + $extra}] \
        [expr {$y_max + $extra}]]
    }
  }
}

# HELD NETS
lassign [hold_nets $block $changed] held_nets held_shapes
puts "held nets: $held_nets, with $held_shapes shapes; changed nets: [dict size $changed]"

foreach guard $guards {
  lassign $guard layer x_min y_min x_max y_max
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x_min $y_min $x_max $y_max
}
puts "clock rule: [llength $guards] obstructions around the shapes of $clock_nets clock nets with a non-default rule"
puts "time: read and hold [expr {[clock seconds] - $stage_start}] s"

# GLOBAL ROUTE
set_level_routing_layers
set stage_start [clock seconds]
global_route -congestion_report_file $stage_dir/held_route_congestion.rpt
puts "time: global route [expr {[clock seconds] - $stage_start}] s"

# DETAILED ROUTE
# A changed pin that the held wires and obstructions leave without an access point stops the router; its cell is
# named in the log.
set stage_start [clock seconds]
detailed_route -output_drc $stage_dir/held_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer($level) -verbose 1
set violations [detailed_route_num_drvs]
puts "time: detailed route [expr {[clock seconds] - $stage_start}] s"

# CHANGED NETS ROUTED
# A net of one pin, such as a tie output whose loads moved away, needs no wire.
set unrouted {}
set total_length 0
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set total_length [expr {$total_length + $length}]
  puts [format "held route: %-40s %3d pins %10.3f um" $name $pins [microns $length]]
  if {$pins > 1 && $wire eq "NULL"} {
    lappend unrouted $name
  }
}
puts [format "held route: %d nets, %.3f um" [dict size $changed] [microns $total_length]]

# VIOLATIONS
# The router also counts each obstruction against the held wires that it covers or comes near, the clock wire inside
# it first. Those are the mend's own and leave with it. A violation that names a changed net, or held nets alone,
# is a fault. The faults alone go to held_route_faults.rpt, in the report's own form, for the checks of the routed layout.
set report [open $stage_dir/held_route_drc.rpt]
set text [read $report]
close $report
set mend_own 0
set real {}
set listed 0
set faults_report [open $stage_dir/held_route_faults.rpt w]
set lines {}
foreach line [concat [split $text "\n"] [list "violation type: end"]] {
  if {[string match "violation type:*" [string trim $line]] && [llength $lines]} {
    if {![string match "violation type:*" [string trim [lindex $lines 0]]]} {
      error "held route: unread lines ahead of the first violation in $stage_dir/held_route_drc.rpt"
    }
    set sources {}
    foreach entry $lines {
      regexp {^\s*srcs:(.*)$} $entry -> sources
    }
    incr listed
    set obstruction 0
    set changed_source 0
    foreach source $sources {
      if {$source eq "obstruction:"} {
        set obstruction 1
      } elseif {[regexp {^net:(.+)$} $source -> name] && [dict exists $changed $name]} {
        set changed_source 1
      }
    }
    if {$obstruction && !$changed_source} {
      incr mend_own
    } else {
      lappend real [string trim [join $lines " "]]
      puts $faults_report [join $lines "\n"]
    }
    set lines {}
  }
  if {[string trim $line] ne ""} {
    lappend lines $line
  }
}
close $faults_report
if {$listed != $violations} {
  error "held route: the router counts $violations violations and its report lists $listed"
}
puts "detailed route violations: [llength $real], besides $mend_own of held wires against the clock rule's obstructions"

# Obstructions are the session's own; the DEF takes only the changed nets' wiring onward.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

set faults {}
if {[llength $real]} {
  lappend faults "[llength $real] router violations (see $stage_dir/held_route_drc.rpt), first [lindex $real 0]"
}
if {[llength $unrouted]} {
  lappend faults "changed nets without wires: [join $unrouted {, }]"
}
if {[llength $faults]} {
  error "held route: [join $faults {; }]"
}
write_def $::env(HELD_DEF_OUT)
