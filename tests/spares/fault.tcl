source [file join [file dirname [info script]] .. .. flow common.tcl]

read_physical_libraries
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set fault $::env(SPARES_FAULT)

# ISLAND NEAR THE CENTRE
# The island whose input tie is nearest the core's centre, so that the square it leaves empty lies inside the grid.
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set chosen ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_input_tie$} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $core_x, ([$box yMin] + [$box yMax]) / 2.0 - $core_y)}]
  if {$chosen eq "" || $gap < $nearest} {
    set chosen $island
    set nearest $gap
  }
}
if {$chosen eq ""} {
  error "no spare island in $::env(SPARES_ODB)"
}

# The database refuses to change the pins of a dont_touch instance or net, so the flag is taken off for the change.
switch $fault {
  floating_input {
    set gate [$block findInst spare_${chosen}_nand2x1]
    if {$gate eq "NULL"} {
      error "island $chosen has no nand2x1"
    }
    set tie_net [$block findNet spare_${chosen}_low]
    $gate setDoNotTouch 0
    $tie_net setDoNotTouch 0
    [$gate findITerm B] disconnect
    $gate setDoNotTouch 1
    $tie_net setDoNotTouch 1
    puts "fault: [$gate getName]/B disconnected from spare_${chosen}_low"
  }
  missing_island {
    # The chain is closed over the island's flops first, so that the copy differs only by the missing island.
    set removed {}
    foreach inst [$block getInsts] {
      if {[string match spare_${chosen}_* [$inst getName]]} {
        lappend removed $inst
      }
    }
    foreach inst $removed {
      $inst setDoNotTouch 0
    }
    set tie_net [$block findNet spare_${chosen}_low]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
    }
    foreach inst $removed {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set input [[$inst findITerm SI] getNet]
        set output [[$inst findITerm QN] getNet]
        [$inst findITerm SI] disconnect
        [$inst findITerm QN] disconnect
        if {$output ne "NULL" && $input ne "NULL"} {
          foreach iterm [$output getITerms] {
            $iterm disconnect
            $iterm connect $input
          }
          foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
          }
          odb::dbNet_destroy $output
        }
      }
    }
    foreach inst $removed {
      odb::dbInst_destroy $inst
    }
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
    puts "fault: island $chosen removed, [llength $removed] cells"
  }
  revision_bit {
    # Bit 2 is low in revision 3: its loads go over from u_low to u_high.
    set prefix "u_control_registers.u_revision.bit_tie\\\[2\\\]"
    set high [$block findInst $prefix.u_high]
    set low [$block findInst $prefix.u_low]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "revision bit 2 has no pair of tie cells"
    }
    set low_net [[$low findITerm L] getNet]
    set used [expr {$low_net ne "NULL" && [llength [$low_net getITerms]] > 1 ? $low : $high}]
    set other [expr {$used eq $low ? $high : $low}]
    set pin [expr {$used eq $low ? "L" : "H"}]
    set other_pin [expr {$used eq $low ? "H" : "L"}]
    set net [[$used findITerm $pin] getNet]
    $used setDoNotTouch 0
    $other setDoNotTouch 0
    [$used findITerm $pin] disconnect
    [$other findITerm $other_pin] disconnect
    [$other findITerm $other_pin] connect $net
    $used setDoNotTouch 1
    $other setDoNotTouch 1
    puts "fault: revision bit 2 driven by [$other getName] in place of [$used getName]"
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(SPARES_FAULT_ODB)
