source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]

# LIBRARIES
# The partitions are read by the views of their routed layouts, as the top's GDS merge reads them.
read_physical_libraries abstract_routed

# PATCHED LAYOUT
set stage_start [clock seconds]
read_def $::env(HELD_DEF_IN)
set block [ord::get_db_block]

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

# HELD NETS
# The router moves a regular net's wires to make way, whatever their wire type or dont_touch. Every other net is
# therefore made special, each wire shape and via copied into a special wire on the same layer, which the router
# takes as fixed metal. Note that a special wire loses its net's non-default spacing, so new wires may pass a clock
# wire at the default spacing.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held_nets
}
puts "held nets: $held_nets, with $held_shapes shapes; changed nets: [dict size $changed]"
puts "time: read and hold [expr {[clock seconds] - $stage_start}] s"

# GLOBAL ROUTE
set_level_routing_layers
set stage_start [clock seconds]
global_route -congestion_report_file $layout_dir/held_route_congestion.rpt
puts "time: global route [expr {[clock seconds] - $stage_start}] s"

# DETAILED ROUTE
set stage_start [clock seconds]
detailed_route -output_drc $layout_dir/held_route_drc.rpt -bottom_routing_layer $bottom_routing_layer \
  -top_routing_layer $top_routing_layer($level) -verbose 1
set violations [detailed_route_num_drvs]
puts "time: detailed route [expr {[clock seconds] - $stage_start}] s"
puts "detailed route violations: $violations"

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

set faults {}
if {$violations} {
  lappend faults "$violations router violations (see $layout_dir/held_route_drc.rpt)"
}
if {[llength $unrouted]} {
  lappend faults "changed nets without wires: [join $unrouted {, }]"
}
if {[llength $faults]} {
  error "held route: [join $faults {; }]"
}
write_def $::env(HELD_DEF_OUT)
