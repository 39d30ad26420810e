source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/pins.tcl

set scan_dir $::env(SCAN_DIR)
file mkdir $scan_dir
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# NETLIST
# Cells without function are left out, so the simulator needs no models of them.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $scan_dir/$level.v

# CHAIN TRACE
# From a scan input, every net is followed through buffers and inverters to the one scan pin that
# continues the chain: the SI pin of the next flop, a scan_out port or a partition's scan_in pin. The
# flop outputs carry the functional loads as well, SRAM pins among them, which end the search. A
# chain that enters a partition at scan_in[k] leaves it at scan_out[k] of the same instance, and the
# trace goes on from there to the top's port.
proc continuations {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$master in $::partitions && [string match {scan_in\[*} $pin]} {
      lappend found [list block $iterm $inversions]
    } elseif {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[continuations $output $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[continuations $output [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}

set errors {}
set chains {}
set on_chain [dict create]
set passed_pins [dict create]
foreach scan_in [port_bits scan_in] {
  regexp {\[([0-9]+)\]} $scan_in -> index
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    lappend errors "$scan_in is not connected"
    continue
  }
  set flops 0
  set inversions 0
  set through {}
  set end ""
  while {1} {
    set next [continuations $net $inversions]
    if {[llength $next] != 1} {
      lappend errors "$scan_in: [llength $next] continuations after $flops flops on net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "block"} {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      set pin_name "[$inst getName]/$pin"
      if {[dict exists $passed_pins $pin_name]} {
        lappend errors "$scan_in: $pin_name is on two chains or in a loop"
        break
      }
      dict set passed_pins $pin_name 1
      lappend through $pin_name
      set return_pin [regsub {^scan_in} $pin scan_out]
      set output [$inst findITerm $return_pin]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend errors "$scan_in: [$inst getName]/$return_pin is not connected"
        break
      }
      set net [$output getNet]
      continue
    }
    if {[dict exists $on_chain $object]} {
      lappend errors "$scan_in: flop [$object getName] is on two chains or in a loop"
      break
    }
    dict set on_chain $object 1
    incr flops
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend errors "$scan_in: flop [$object getName] has no output net"
      break
    }
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    set via [expr {[llength $through] > 0 ? " through [join $through {, }]" : ""}]
    lappend errors "$scan_in ends at $end$via"
  }
  lappend chains [list $index $flops [expr {$inversions % 2}] $through]
}

# Own chains hold the level's flops alone; the others pass through partitions.
set own_chains {}
set partition_chains {}
foreach chain $chains {
  if {[llength [lindex $chain 3]] == 0} {
    lappend own_chains $chain
  } else {
    lappend partition_chains $chain
  }
}

# Every scan input pin of a partition must be passed by exactly one chain.
set partition_pins 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {scan_in\[*} $pin]} {
      incr partition_pins
      if {![dict exists $passed_pins "[$inst getName]/$pin"]} {
        lappend errors "[$inst getName]/$pin is on no chain"
      }
    }
  }
}

# CHECKS AGAINST THE FLOW
if {[llength $own_chains] != $scan_chains} {
  lappend errors "[llength $own_chains] own chains, $scan_chain_constant($level) gives $scan_chains"
}
if {[llength $chains] != [llength [port_bits scan_in]]} {
  lappend errors "[llength $chains] of [llength [port_bits scan_in]] chains traced from port to port"
}
if {[dict size $on_chain] != $flop_count} {
  lappend errors "[dict size $on_chain] of $flop_count scan flops are on a chain"
}
set lengths [lmap chain $own_chains {lindex $chain 1}]
set stitch_log [open $layout_dir/4_place.log]
set stitch_text [read $stitch_log]
close $stitch_log
if {![regexp {scan stitch: ([0-9]+) flops in ([0-9]+) chains of ([0-9]+) to ([0-9]+)} $stitch_text -> \
        logged_flops logged_chains logged_min logged_max]} {
  lappend errors "the placement log has no stitch summary"
} elseif {[llength $lengths] > 0 && ($logged_flops != $flop_count || $logged_chains != [llength $own_chains] ||
            $logged_min != [tcl::mathfunc::min {*}$lengths] || $logged_max != [tcl::mathfunc::max {*}$lengths])} {
  lappend errors "stitch report gives $logged_flops flops in $logged_chains chains of $logged_min to $logged_max"
}

# CHAIN TABLE
# One line a chain: port index, shift length, whether the data leaves inverted, the level's own flops
# on it and the partition pin it passes through. The shift length counts one flop for each partition,
# which the top's bench models as a single flop on clk.
set table [open $scan_dir/chains.tsv w]
puts $table "# port\tlength\tinverted\tflops\tpartition"
foreach chain $chains {
  lassign $chain index flops inverted through
  set length [expr {$flops + [llength $through]}]
  puts $table [join [list $index $length $inverted $flops [expr {[llength $through] > 0 ? [join $through ,] : "-"}]] \t]
}
close $table

# The bench takes the level and its scan port width from here.
set ports [open $scan_dir/scan_ports.sv w]
puts $ports "`define SCAN_LEVEL $level"
puts $ports "`define SCAN_WIDTH [llength [port_bits scan_in]]"
close $ports

proc flop_span {chains} {
  set counts [lmap chain $chains {lindex $chain 1}]
  if {[llength $counts] == 0} {
    return "no flops"
  }
  return "[tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts] flops"
}
set port_count [llength [port_bits scan_in]]
set summary "scan trace: $flop_count flops, [llength $chains] of $port_count chains traced port to port,\
  [llength $own_chains] own chains of [flop_span $own_chains], [llength $partition_chains] chains through partitions"
if {$partition_pins > 0} {
  append summary " ($partition_pins partition pins, [flop_span $partition_chains] of the level's own on the way)"
}
puts $summary
if {[llength $errors] > 0} {
  foreach message [lrange $errors 0 20] {
    puts "ERROR: $message"
  }
  exit 1
}
