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
# continues the chain: the SI pin of the next flop, a scan_out port or a partition's pin. The flop
# outputs carry the functional loads as well, SRAM pins among them, which end the search.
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
      lappend found [list block $inst $inversions]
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
set partition_chains 0
foreach scan_in [port_bits scan_in] {
  regexp {\[([0-9]+)\]} $scan_in -> index
  set net [[$block findBTerm $scan_in] getNet]
  if {$net eq "NULL"} {
    lappend errors "$scan_in is not connected"
    continue
  }
  set flops 0
  set inversions 0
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
      set end block
      break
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
  if {$end eq "block"} {
    incr partition_chains
  } elseif {$end ne ""} {
    if {$end ne "scan_out\[$index\]"} {
      lappend errors "$scan_in ends at $end"
    }
    lappend chains [list $index $flops [expr {$inversions % 2}]]
  }
}

# CHECKS AGAINST THE FLOW
if {[llength $chains] != $scan_chains} {
  lappend errors "[llength $chains] chains of the level's own flops, $scan_chain_constant($level) gives $scan_chains"
}
if {[dict size $on_chain] != $flop_count} {
  lappend errors "[dict size $on_chain] of $flop_count scan flops are on a chain"
}
set lengths [lmap chain $chains {lindex $chain 1}]
set stitch_log [open $layout_dir/4_place.log]
set stitch_text [read $stitch_log]
close $stitch_log
if {![regexp {scan stitch: ([0-9]+) flops in ([0-9]+) chains of ([0-9]+) to ([0-9]+)} $stitch_text -> \
        logged_flops logged_chains logged_min logged_max]} {
  lappend errors "the placement log has no stitch summary"
} elseif {[llength $lengths] > 0 && ($logged_flops != $flop_count || $logged_chains != [llength $chains] ||
            $logged_min != [tcl::mathfunc::min {*}$lengths] || $logged_max != [tcl::mathfunc::max {*}$lengths])} {
  lappend errors "stitch report gives $logged_flops flops in $logged_chains chains of $logged_min to $logged_max"
}

# CHAIN TABLE
# One line a chain: port index, flops and whether the data leaves inverted.
set table [open $scan_dir/chains.tsv w]
puts $table "# port\tflops\tinverted"
foreach chain $chains {
  puts $table [join $chain \t]
}
close $table

# The bench takes the level and its scan port width from here.
set ports [open $scan_dir/scan_ports.sv w]
puts $ports "`define SCAN_LEVEL $level"
puts $ports "`define SCAN_WIDTH [llength [port_bits scan_in]]"
close $ports

if {[llength $lengths] > 0} {
  set span "[tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
} else {
  set span "no flops"
}
puts "scan trace: $flop_count flops, [llength $chains] own chains of $span, $partition_chains chains through partitions"
if {[llength $errors] > 0} {
  foreach message [lrange $errors 0 20] {
    puts "ERROR: $message"
  }
  exit 1
}
