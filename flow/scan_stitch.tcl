set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Through the buffers that the top's scan wires carry
proc reaches_block {net {seen {}}} {
  if {$net eq "NULL" || $net in $seen} {
    return 0
  }
  lappend seen $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[string match scan_*_wire_* [$inst getName]]} {
      set other [expr {[$iterm isInputSignal] ? [$inst findITerm Y] : [$inst findITerm A]}]
      if {[reaches_block [$other getNet] $seen]} {
        return 1
      }
    }
  }
  return 0
}

# Order along vertical strips about one chain's region wide, bands of 8 rows within a strip,
# alternating direction at every turn, so that a run of the order is a compact patch.
proc serpentine {items positions strip_width} {
  global core
  set band_height [dbu 2.16]
  set bands [expr {[$core dy] / $band_height + 1}]
  set keys {}
  foreach item $items position $positions {
    set x [expr {[lindex $position 0] - [$core xMin]}]
    set y [expr {[lindex $position 1] - [$core yMin]}]
    set strip [expr {int($x / $strip_width)}]
    set band [expr {$y / $band_height}]
    if {$strip % 2} {
      set band [expr {$bands - 1 - $band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keys [list $strip $band $along $item]
  }
  set keys [lsort -integer -index 2 $keys]
  set keys [lsort -integer -index 1 $keys]
  set keys [lsort -integer -index 0 $keys]
  return [lmap key $keys {lindex $key 3}]
}

# CHAIN PORTS
# Only chains whose ports reach no partition belong to this level's own flops.
set chains {}
foreach scan_in [port_bits scan_in] {
  regexp {\[([0-9]+)\]} $scan_in -> index
  set input [$block findBTerm $scan_in]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {[reaches_block [$input getNet]] || [reaches_block [$output getNet]]} {
    continue
  }
  lappend chains [list $input $output]
}
if {[llength $chains] != $scan_chains} {
  error "$level has [llength $chains] free scan port pairs, $scan_chain_constant($level) gives $scan_chains"
}

# FLOPS
set flops {}
set flop_positions {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    lappend flop_positions [centre [$inst getBBox]]
  }
}
set length_limit [expr {int(ceil(double([llength $flops]) / [llength $chains]))}]
# Past the limit the chains are still stitched, so that the layout can be judged; the floorplan
# check fails them.
if {$length_limit > $scan_chain_limit} {
  puts "WARNING: [llength $flops] flops in [llength $chains] chains need $length_limit a chain, over the limit of $scan_chain_limit"
}

# CHAIN ENDS
# scan_out and scan_in are timed in func, so each chain starts and ends on the free flops nearest
# its two ports.
set taken [dict create]
proc nearest_free_flop {port} {
  global flops flop_positions taken
  set best ""
  foreach flop $flops position $flop_positions {
    if {[dict exists $taken $flop] || [string match spare_* [$flop getName]]} {
      continue
    }
    set gap [distance $port $position]
    if {$best eq "" || $gap < $best_gap} {
      set best $flop
      set best_gap $gap
    }
  }
  dict set taken $best 1
  return $best
}

set last_flops {}
set first_flops {}
foreach chain $chains {
  lappend last_flops [nearest_free_flop [centre [[lindex $chain 1] getBBox]]]
  lappend first_flops [nearest_free_flop [centre [[lindex $chain 0] getBBox]]]
}

# An end flop further from its port than the scan rule allows is drawn towards it; legalization
# and repair follow.
set pull_distance [dbu [expr {0.5 * $scan_end_distance}]]
set pulled 0
foreach chain $chains last $last_flops first $first_flops {
  foreach flop [list $first $last] bterm [list [lindex $chain 0] [lindex $chain 1]] {
    set port [centre [$bterm getBBox]]
    set box [$flop getBBox]
    set position [centre $box]
    set gap [distance $port $position]
    if {$gap > [dbu $scan_end_distance]} {
      set scale [expr {double($pull_distance) / $gap}]
      set x [expr {[lindex $port 0] + round(([lindex $position 0] - [lindex $port 0]) * $scale) - [$box dx] / 2}]
      set y [expr {[lindex $port 1] + round(([lindex $position 1] - [lindex $port 1]) * $scale) - [$box dy] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$box dx])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$box dy])}]
      $flop setLocation $x $y
      incr pulled
    }
  }
}
set end_flops [concat $first_flops $last_flops]

# CHAIN BODIES
set body {}
set body_positions {}
foreach flop $flops position $flop_positions {
  if {![dict exists $taken $flop]} {
    lappend body $flop
    lappend body_positions $position
  }
}
set low_x [tcl::mathfunc::min {*}[lmap position $body_positions {lindex $position 0}]]
set high_x [tcl::mathfunc::max {*}[lmap position $body_positions {lindex $position 0}]]
set low_y [tcl::mathfunc::min {*}[lmap position $body_positions {lindex $position 1}]]
set high_y [tcl::mathfunc::max {*}[lmap position $body_positions {lindex $position 1}]]
set strip_width [expr {max(1, int(sqrt(double($high_x - $low_x) * ($high_y - $low_y) / [llength $chains])))}]
set order [serpentine $body $body_positions $strip_width]
set position_of [dict create]
foreach flop $flops position $flop_positions {
  dict set position_of $flop $position
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_qn"]
    $output connect $net
  }
  return $net
}

# The netlist ties unstitched scan outputs low through buffers; those go before the chain's
# last flop takes the port.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      error "[$bterm getName] is driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }
  $bterm disconnect
  odb::dbNet_destroy $net
}

set per_chain [expr {[llength $order] / [llength $chains]}]
set longer [expr {[llength $order] % [llength $chains]}]
set start 0
set lengths {}
foreach chain $chains first $first_flops last $last_flops {
  set count [expr {$per_chain + ([llength $lengths] < $longer ? 1 : 0)}]
  set segment [lrange $order $start [expr {$start + $count - 1}]]
  incr start $count
  set end_position [dict get $position_of $last]
  if {[llength $segment] > 1 && [distance [dict get $position_of [lindex $segment 0]] $end_position] <
      [distance [dict get $position_of [lindex $segment end]] $end_position]} {
    set segment [lreverse $segment]
  }
  set segment [concat [list $first] $segment [list $last]]
  set previous [net_of [lindex $chain 0]]
  foreach flop $segment {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  free_output_port [lindex $chain 1]
  [lindex $chain 1] connect $previous
  lappend lengths [llength $segment]
}
# Kept ties (the revision's and the spares') stay without loads.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "scan stitch: [llength $flops] flops in [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $pulled end flops drawn towards their ports"

# SCAN ENABLE TREE
# In func scan_en is held by case analysis, so repair leaves its net alone: the tree is built
# here by location, leaves first, and kept from repair.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_[lindex $::env(ASAP7_VTS) 0]]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# A partition's enable pin gets a buffer of its own beside it. In a leaf group its wire ran to the
# far tile's corner and broke the pin's slew limit there.
set tree_buffers 0
set flop_loads {}
foreach load $loads {
  if {[lsearch -exact $partitions [[[$load getInst] getMaster] getName]] < 0} {
    lappend flop_loads $load
    continue
  }
  set name scan_en_tree_pin_$tree_buffers
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block $name]
  lassign [centre [$load getBBox]] x y
  $load disconnect
  $load connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $scan_enable
  lappend flop_loads [$buffer findITerm A]
  incr tree_buffers
}
set loads $flop_loads
set tree_level 0
set fanout $scan_en_leaf_fanout
while {[llength $loads] > $scan_en_tree_fanout} {
  incr tree_level
  set positions [lmap load $loads {centre [$load getBBox]}]
  set loads [serpentine $loads $positions $strip_width]
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set name scan_en_tree_${tree_level}_[llength $inputs]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    set x 0
    set y 0
    foreach load $group {
      lassign [centre [$load getBBox]] load_x load_y
      incr x $load_x
      incr y $load_y
      $load disconnect
      $load connect $net
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend inputs [$buffer findITerm A]
    incr tree_buffers
  }
  set loads $inputs
  set fanout $scan_en_tree_fanout
}
set_dont_touch [get_cells scan_en_tree_*]
puts "scan enable: $tree_buffers buffers in $tree_level levels"
