set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_block {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# REVISION TIE CELLS
# Each revision bit has a tie cell of each value, and only the one of the bit's value has a load. Both are kept, and
# the pair is put beside the readback gate that the bit drives, so that a later metal-only change moves the gate's
# input from one to the other over a short wire.
set revision_pairs 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_control_registers\.u_revision\.bit_tie\[([0-9]+)\]\.u_high$} $name -> bit]} {
    continue
  }
  set high $inst
  set low [$block findInst [regsub {u_high$} [$inst getName] u_low]]
  if {$low eq "NULL"} {
    error "revision bit $bit has no low tie cell"
  }
  set load ""
  foreach tie [list $high $low] {
    set net [[lindex [$tie getITerms] 0] getNet]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink getInst] ne $tie} {
            set load [$sink getInst]
          }
        }
      }
    }
  }
  if {$load eq ""} {
    error "revision bit $bit drives no readback logic"
  }
  lassign [$load getLocation] x y
  $high setLocation $x $y
  $low setLocation [expr {$x + [[$high getMaster] getWidth]}] $y
  foreach tie [list $high $low] {
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
  }
  incr revision_pairs
}
puts "revision tie cells: $revision_pairs pairs beside their readback gates"

# SPARE ISLANDS
# The core is cut into squares of the level's pitch. Each square that holds logic, or whose free area would let
# later repair put logic there, gets an island at its centre, or at the free point nearest to the centre where a
# macro or partition covers it. The island's cells are put on one point and legalized with the rest.
set blocked {}
foreach inst [block_instances] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo_x]
  lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
    [expr {[$box yMax] + $halo}]]
}

lassign $spare_island_pitch($level) pitch_x pitch_y
set columns [expr {max(1, int(round(double([$core dx]) / [dbu $pitch_x])))}]
set rows [expr {max(1, int(round(double([$core dy]) / [dbu $pitch_y])))}]
set square_width [expr {double([$core dx]) / $columns}]
set square_height [expr {double([$core dy]) / $rows}]

array unset square_cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [cell_centre $inst] x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) / $square_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) / $square_height))}]
  incr square_cells($column,$row)
}

proc free_share {x_min y_min x_max y_max} {
  global blocked
  set covered 0.0
  foreach box $blocked {
    lassign $box block_x_min block_y_min block_x_max block_y_max
    set width [expr {min($x_max, $block_x_max) - max($x_min, $block_x_min)}]
    set height [expr {min($y_max, $block_y_max) - max($y_min, $block_y_min)}]
    if {$width > 0 && $height > 0} {
      set covered [expr {$covered + double($width) * $height}]
    }
  }
  return [expr {1.0 - $covered / (double($x_max - $x_min) * ($y_max - $y_min))}]
}

set islands {}
set step [dbu 0.5]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x_min [expr {round([$core xMin] + $column * $square_width)}]
    set y_min [expr {round([$core yMin] + $row * $square_height)}]
    set x_max [expr {round([$core xMin] + ($column + 1) * $square_width)}]
    set y_max [expr {round([$core yMin] + ($row + 1) * $square_height)}]
    if {![info exists square_cells($column,$row)] && [free_share $x_min $y_min $x_max $y_max] < $spare_free_share} {
      continue
    }
    set centre_x [expr {($x_min + $x_max) / 2}]
    set centre_y [expr {($y_min + $y_max) / 2}]
    set best ""
    for {set x $x_min} {$x <= $x_max} {incr x $step} {
      for {set y $y_min} {$y <= $y_max} {incr y $step} {
        set gap [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {($best eq "" || $gap < $best) && ![inside_block $x $y]} {
          set best $gap
          set point [list $x $y]
        }
      }
    }
    if {$best ne ""} {
      lappend islands $point
    }
  }
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} {
  error "$level has no clock or scan enable net for its spare flops"
}

proc spare_master {name} {
  global db spare_vt
  set master [$db findMaster ${name}_ASAP7_75t_$spare_vt]
  if {$master eq "NULL"} {
    error "no master ${name}_ASAP7_75t_$spare_vt"
  }
  return $master
}

proc spare_cell {island kind master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [spare_master $master] spare_${island}_$kind]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set spare_count 0
set island 0
foreach position $islands {
  lassign $position x y
  set x [expr {int($x)}]
  set y [expr {int($y)}]

  # The island's own tie holds every spare input low; it is not a spare itself.
  set low [odb::dbNet_create $block spare_${island}_low]
  set tie [spare_cell $island input_tie TIELOx1 $x $y]
  [$tie findITerm L] connect $low
  set kept [list $tie]

  foreach master $spare_gates {
    set gate [spare_cell $island [string tolower $master] $master $x $y]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend kept $gate
    incr spare_count
  }

  # Spare flops sit in the chains like any other: the stitch after this gives them SI and a load on QN, and hold
  # repair may buffer those links, so the flops are not kept from optimization as the gates are.
  for {set flop 0} {$flop < $spare_flop_count} {incr flop} {
    set inst [spare_cell $island flop_$flop $spare_flop $x $y]
    [$inst findITerm D] connect $low
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm SE] connect $scan_enable_net
    incr spare_count
  }
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  incr island
}
puts [format "spare cells: %d islands on a %d x %d grid of %.1f x %.1f um, %d spare cells" $island $columns $rows \
  [microns $square_width] [microns $square_height] $spare_count]
