source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source [file join [file dirname [file normalize [info script]]] clock_rule.tcl]

# LAYOUT
# A final database, or a DEF read with the views that the top's GDS merge reads
if {[info exists ::env(SPACING_ODB)] && $::env(SPACING_ODB) ne ""} {
  read_db $::env(SPACING_ODB)
} else {
  read_physical_libraries abstract_routed
  read_def $::env(SPACING_DEF)
}
set block [ord::get_db_block]

# CHECKED NETS
set checked {}
set list_file [open $::env(CHANGED_NETS)]
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the layout"
  }
  if {[clock_rule $net] ne "NULL"} {
    error "changed net $name is a clock net"
  }
  lappend checked $net
}
close $list_file
if {![llength $checked]} {
  error "$::env(CHANGED_NETS) names no net"
}

# CLOCK WIRES
# Every shape of a clock net on a routing layer, binned by layer and grid square, with the spacing of its rule there
set bin [dbu 2.0]
set clock_nets 0
set clock_shapes 0
array unset bins
foreach net [$block getNets] {
  set rule [clock_rule $net]
  if {$rule eq "NULL"} {
    continue
  }
  incr clock_nets
  foreach box [net_boxes $net] {
    lassign $box layer x_min y_min x_max y_max
    set spacing [rule_spacing $rule $layer]
    if {$spacing eq ""} {
      continue
    }
    set entry [list [$net getName] $spacing $x_min $y_min $x_max $y_max]
    for {set column [expr {$x_min / $bin}]} {$column <= $x_max / $bin} {incr column} {
      for {set row [expr {$y_min / $bin}]} {$row <= $y_max / $bin} {incr row} {
        lappend bins($layer,$column,$row) $entry
      }
    }
    incr clock_shapes
  }
}
if {!$clock_nets} {
  error "no net with a clock rule in the layout"
}
puts "clock spacing: $clock_nets clock nets with $clock_shapes shapes on the routing layers"

# COUNT
# A shape of a checked net counts once when it comes closer to a clock wire than the clock rule's spacing on its
# layer, measured from edge to edge and across corners.
set count 0
set checked_shapes 0
set report [open $::env(SPACING_REPORT) w]
puts $report "net\tlayer\tx_min\ty_min\tx_max\ty_max\tclock_net\tdistance_um\tspacing_um"
foreach net $checked {
  foreach box [net_boxes $net] {
    lassign $box layer x_min y_min x_max y_max
    incr checked_shapes
    set reach [dbu 0.2]
    set nearest ""
    for {set column [expr {($x_min - $reach) / $bin}]} {$column <= ($x_max + $reach) / $bin} {incr column} {
      for {set row [expr {($y_min - $reach) / $bin}]} {$row <= ($y_max + $reach) / $bin} {incr row} {
        if {![info exists bins($layer,$column,$row)]} {
          continue
        }
        foreach entry $bins($layer,$column,$row) {
          lassign $entry clock spacing clock_x_min clock_y_min clock_x_max clock_y_max
          set gap_x [expr {max(0, max($clock_x_min - $x_max, $x_min - $clock_x_max))}]
          set gap_y [expr {max(0, max($clock_y_min - $y_max, $y_min - $clock_y_max))}]
          set distance [expr {hypot($gap_x, $gap_y)}]
          if {$distance < $spacing && ($nearest eq "" || $distance < [lindex $nearest 1])} {
            set nearest [list $clock $distance $spacing]
          }
        }
      }
    }
    if {$nearest ne ""} {
      lassign $nearest clock distance spacing
      puts $report [join [list [$net getName] $layer [microns $x_min] [microns $y_min] [microns $x_max] [microns $y_max] \
        $clock [microns $distance] [microns $spacing]] \t]
      incr count
    }
  }
}
close $report
puts "clock spacing: [llength $checked] checked nets with $checked_shapes shapes"
puts "clock spacing: count $count"
