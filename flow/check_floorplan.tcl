source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl

read_physical_libraries
read_def $::env(CHECK_DEF)

# Placed or final layout
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
  error "CHECK_STAGE is $stage, not placed or final"
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "check $name: PASS ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr failures
  }
}

# RULES
# The specification's values, against which the flow's settings are held too.
array set rule_utilization {cluster_tile 0.62 cluster_merger 0.56}
array set rule_top_layer {cluster_tile M6 cluster_merger M6 supercluster_builder M7}
set rule_channel 12.0
set rule_chain_length 400

set settings_ok [expr {$channel_limit <= $rule_channel && $channel_width <= $rule_channel
  && $scan_chain_limit <= $rule_chain_length
  && $top_routing_layer($level) eq $rule_top_layer($level) && $partition_supply_pin_layer eq "M6"}]
if {[info exists rule_utilization($level)]} {
  set settings_ok [expr {$settings_ok && $target_utilization($level) == $rule_utilization($level)}]
}
verdict settings $settings_ok "utilization, channel $channel_width um, chains of at most $scan_chain_limit, top layer $top_routing_layer($level)"

# UTILIZATION
# Fill and decap cells take every free site of a final layout, so there they count as free area, as do the taps.
set cell_area 0.0
set block_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + [master_area $master]}]
    lappend partitions $inst
  } elseif {$stage eq "placed" || ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set uncounted [expr {$stage eq "final" ? ", fill, decap and taps left out" : ""}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$level eq "supercluster_builder"} {
  set own [expr {$cell_area / ($core_area - $block_area)}]
  verdict utilization 1 [format "own cells %.1f%% of the core outside the partitions%s" [expr {100 * $own}] $uncounted]
} else {
  set utilization [expr {($cell_area + $block_area) / $core_area}]
  set target $target_utilization($level)
  verdict utilization [expr {$utilization >= $target - 0.005 && $utilization <= $target + $utilization_growth}] \
    [format "%.1f%% of the core%s, start %.0f%%, at most %.0f%% after repair" [expr {100 * $utilization}] $uncounted \
      [expr {100 * $target}] [expr {100 * ($target + $utilization_growth)}]]
}

# KEEP-OUTS
if {$level eq "supercluster_builder"} {
  set halo_x [dbu $partition_halo]
  set halo_y [dbu $partition_halo]
} else {
  set halo_x [dbu $macro_halo_x]
  set halo_y [dbu $macro_halo_y]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $partitions {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders [$inst getName]
    }
  }
}
verdict keepouts [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [microns $halo_x] x [microns $halo_y] um of [llength $partitions] blocks [lrange $intruders 0 3]"

# MACRO ORIENTATION
if {$level ne "supercluster_builder"} {
  set wrong {}
  set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
  foreach macro $partitions {
    set box [$macro getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set pin_x 0.0
    set pin_y 0.0
    set pins 0
    foreach iterm [$macro getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set pin_y [expr {$pin_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr pins
    }
    set facing [expr {($pin_x / $pins - $centre_x) * ($core_x - $centre_x) + ($pin_y / $pins - $centre_y) * ($core_y - $centre_y)}]
    if {$facing <= 0} {
      lappend wrong "[$macro getName] [$macro getOrient]"
    }
  }
  verdict macro_orientation [expr {[llength $wrong] == 0}] "[llength $partitions] SRAMs, pins facing the core's centre; wrong: $wrong"
} else {
  set wrong {}
  foreach {name orient} {u_tile_0 R0 u_tile_1 MY u_tile_2 MX u_tile_3 R180} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} {
      lappend wrong $name
    }
  }
  verdict partition_orientation [expr {[llength $wrong] == 0}] "u_tile_0 R0, u_tile_1 MY, u_tile_2 MX, u_tile_3 R180; wrong: $wrong"

  proc gap {lower upper axis} {
    set a [[[ord::get_db_block] findInst $lower] getBBox]
    set b [[[ord::get_db_block] findInst $upper] getBBox]
    if {$axis eq "x"} {
      return [microns [expr {[$b xMin] - [$a xMax]}]]
    }
    return [microns [expr {[$b yMin] - [$a yMax]}]]
  }
  set gaps [list [gap u_tile_0 u_tile_1 x] [gap u_tile_2 u_tile_3 x] [gap u_tile_0 u_tile_2 y] \
    [gap u_tile_1 u_tile_3 y] [gap u_merger u_tile_1 y] [gap u_merger u_tile_0 y]]
  set ok 1
  foreach width $gaps {
    if {$width <= 0 || $width > $rule_channel} {
      set ok 0
    }
  }
  verdict channels $ok "tile columns, tile rows, merger to the lower tiles: $gaps um, at most $rule_channel"

  # Every tile pin lies on one of the two tile edges that face the centre of the block.
  set centre_x [expr {([[[$block findInst u_tile_0] getBBox] xMax] + [[[$block findInst u_tile_1] getBBox] xMin]) / 2}]
  set centre_y [expr {([[[$block findInst u_tile_0] getBBox] yMax] + [[[$block findInst u_tile_2] getBBox] yMin]) / 2}]
  set away {}
  set tile_pins 0
  foreach name {u_tile_0 u_tile_1 u_tile_2 u_tile_3} {
    set tile [$block findInst $name]
    set box [$tile getBBox]
    set facing_x [expr {abs([$box xMin] - $centre_x) < abs([$box xMax] - $centre_x) ? [$box xMin] : [$box xMax]}]
    set facing_y [expr {abs([$box yMin] - $centre_y) < abs([$box yMax] - $centre_y) ? [$box yMin] : [$box yMax]}]
    foreach iterm [$tile getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      incr tile_pins
      set pin [$iterm getBBox]
      if {[$pin xMin] > $facing_x || [$pin xMax] < $facing_x} {
        if {[$pin yMin] > $facing_y || [$pin yMax] < $facing_y} {
          lappend away "$name/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  verdict tile_pins_facing_centre [expr {[llength $away] == 0 && $tile_pins > 0}] \
    "$tile_pins tile pins on the edges facing the centre of the block; away: [llength $away] [lrange $away 0 3]"
}

# PIN SIDES
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box xMin] == [$die xMin]} {return west}
  return inside
}

proc pin_centre {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

switch $level {
  cluster_tile {
    set side_rules {xchg_eta_* east * north}
  }
  cluster_merger {
    set side_rules {cluster_* north cfg_* west rb_* west out_* west rst_n west clk south scan_* south}
  }
  supercluster_builder {
    set side_rules {* south}
  }
}
set misplaced {}
set counted 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set edge [pin_edge $bterm]
  foreach {pattern side} $side_rules {
    if {[string match $pattern $name]} {
      incr counted
      if {$edge ne $side} {
        lappend misplaced "$name:$edge"
      }
      break
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0 && $counted == $signal_pins}] \
  "$counted of $signal_pins pins by side; wrong: [lrange $misplaced 0 5]"

if {$level eq "cluster_tile"} {
  # West to east on the north edge: scan, row exchange, feed and cluster, corner exchange.
  proc pin_span {names} {
    set xs [lmap name $names {lindex [pin_centre $name] 0}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  set groups [list [ports_of {scan_in scan_out scan_en}] [ports_of {xchg_phi_data_out xchg_phi_data_in}] \
    [ports_of {feed_valid feed_done feed_event feed_row feed_half feed_data cfg_seed_threshold \
      cfg_neighbour_threshold rst_n tile_index cluster_valid cluster_done cluster_index cluster_et cluster_eta \
      cluster_phi cluster_event cluster_flags cluster_sweeps}] [ports_of {xchg_diag_data_out xchg_diag_data_in}]]
  set spans [lmap group $groups {pin_span $group}]
  set in_order 1
  for {set index 1} {$index < [llength $spans]} {incr index} {
    if {[lindex $spans $index 0] <= [lindex $spans [expr {$index - 1}] 1]} {
      set in_order 0
    }
  }
  verdict pin_order $in_order "north edge west to east: scan, row exchange, feed and cluster, corner exchange: [lmap span $spans {format %.1f-%.1f {*}$span}] um"

  set corner_x [microns [$die xMax]]
  set corner_y [microns [$die yMax]]
  set far {}
  foreach name [concat clk [ports_of {xchg_diag_data_out xchg_diag_data_in}]] {
    lassign [pin_centre $name] x y
    if {$corner_x - $x > 20.0 || $corner_y - $y > 20.0} {
      lappend far $name
    }
  }
  verdict pin_corner [expr {[llength $far] == 0}] "clk and the corner exchange within 20 um of the north-east corner; far: [lrange $far 0 3]"
}
if {$level eq "supercluster_builder"} {
  set lanes [ports_of {tower_data tower_valid tower_sof sc_data sc_valid sc_last sc_readback sb_ready \
    sb_framing_error sb_packet_error sb_seed_overflow sb_sc_overflow sb_sweep_limit rst_n}]
  set previous -1.0
  set ordered 1
  foreach name $lanes {
    set x [lindex [pin_centre $name] 0]
    if {$x <= $previous} {
      set ordered 0
    }
    set previous $x
  }
  set clock_x [lindex [pin_centre clk] 0]
  set middle [expr {[microns [$die dx]] / 2}]
  verdict lane_order [expr {$ordered && $clock_x > $previous && abs($clock_x - $middle) < 1.0}] \
    [format "%d lane pins west to east from tower_data\[0\], clk at %.2f um of %.2f" [llength $lanes] $clock_x $middle]

  # Repair may have buffered a port, so the partition is looked for behind buffers too: from a
  # scan_in port along the loads, from a scan_out port back along the drivers. On a routed layout
  # hold repair's delay cells stand there as well. A functional load beside a chain's end does not count.
  proc partition_behind {net direction} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || $net in $seen} {
        continue
      }
      lappend seen $net
      foreach iterm [$net getITerms] {
        if {($direction eq "loads" && ![$iterm isInputSignal]) || ($direction eq "drivers" && ![$iterm isOutputSignal])} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return [$inst getName]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          set next [expr {$direction eq "loads" ? "Y" : "A"}]
          lappend nets [[$inst findITerm $next] getNet]
        }
      }
    }
    return own
  }

  set wrong_end {}
  set first_lane [lindex [pin_centre [lindex $lanes 0]] 0]
  foreach name [concat [port_bits scan_in] [port_bits scan_out]] {
    set x [lindex [pin_centre $name] 0]
    set owner [partition_behind [[$block findBTerm $name] getNet] [expr {[string match scan_in* $name] ? "loads" : "drivers"}]]
    set west [expr {$owner in {u_tile_0 u_tile_2 own}}]
    if {($west && $x >= $first_lane) || (!$west && $x <= $clock_x)} {
      lappend wrong_end "$name:$owner"
    }
  }
  verdict scan_pin_ends [expr {[llength $wrong_end] == 0}] "u_tile_0, u_tile_2 and own chains west, the rest east; wrong: [lrange $wrong_end 0 3]"
}

# ROUTING LAYERS
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer($level)] getRoutingLevel]
set high {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        lappend supply_layers [$layer getName]
      } elseif {[$layer getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set supply_rule [expr {$level eq "supercluster_builder" ? "M9" : $partition_supply_pin_layer}]
verdict routing_layers [expr {[llength $high] == 0 && $supply_layers eq $supply_rule}] \
  "signal pins up to $top_routing_layer($level), supply pins on $supply_layers (rule $supply_rule); high: [lrange $high 0 3]"

# SCAN CHAINS
# A chain runs from scan_in through SI and QN of each flop, across buffers, delay cells and inverters
# (clock inverters among them, which synthesis also takes for data) to scan_out.
proc next_in_chain {net} {
  set seen {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]] && $inst ni $seen} {
        lappend seen $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list none ""]
}

proc box_gap {a b} {
  return [microns [expr {abs(([$a xMin] + [$a xMax]) / 2 - ([$b xMin] + [$b xMax]) / 2)
    + abs(([$a yMin] + [$a yMax]) / 2 - ([$b yMin] + [$b yMax]) / 2)}]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains 0
set lengths {}
set broken {}
set far_ends {}
set stitched 0
foreach name [port_bits scan_in] {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL" || [lindex [next_in_chain $net] 0] ne "flop"} {
    continue
  }
  set length 0
  set last ""
  while {1} {
    lassign [next_in_chain $net] kind item
    if {$kind eq "flop"} {
      incr length
      if {$length == 1} {
        set first $item
      }
      set last $item
      set net [[$item findITerm QN] getNet]
      if {$length > $scan_flops} {
        break
      }
      continue
    }
    if {$kind eq "port"} {
      foreach flop [list $first $last] bterm [list [$block findBTerm $name] $item] {
        set gap [box_gap [$flop getBBox] [$bterm getBBox]]
        if {$gap > $scan_end_distance} {
          lappend far_ends [format "%s %.1f um" [$bterm getName] $gap]
        }
      }
    } else {
      lappend broken $name
    }
    break
  }
  incr chains
  incr stitched $length
  lappend lengths $length
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict scan_chains [expr {$chains == $scan_chains && $longest <= $rule_chain_length && $stitched == $scan_flops && [llength $broken] == 0}] \
  "$chains chains ($scan_chain_constant($level) $scan_chains), longest $longest (rule $rule_chain_length), $stitched of $scan_flops scan flops, broken: [lrange $broken 0 3]"
verdict scan_chain_ends [expr {[llength $far_ends] == 0 && $chains > 0}] \
  "first and last flops within $scan_end_distance um of their scan_in and scan_out pins; far: [llength $far_ends] [lrange $far_ends 0 3]"

# Repair may split a long enable net of the final layout with an inverter pair: inverters are followed, and an
# enable pin behind an odd number of them breaks the tree.
set scan_enable [[$block findBTerm scan_en] getNet]
set widest 0
set tree_ok 1
set reached 0
set nets [list [list $scan_enable 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net odd
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $odd]
    } elseif {[regexp {^INV} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$odd}]]
    } elseif {[[$iterm getMTerm] getName] in {SE scan_en} && !$odd} {
      incr reached
    } else {
      set tree_ok 0
    }
  }
  set widest [expr {max($widest, $loads)}]
}
verdict scan_enable_tree [expr {$tree_ok && $widest <= $scan_en_leaf_fanout && $reached >= $scan_flops}] \
  "$reached enable pins reached through buffers, widest fanout $widest (at most $scan_en_leaf_fanout)"

if {$failures > 0} {
  puts "CHECK FAILED: $failures of the floorplan and scan rules fail for $level in the $stage layout $::env(CHECK_DEF)"
  exit 1
}
puts "CHECK PASSED: floorplan and scan rules hold for $level in the $stage layout $::env(CHECK_DEF)"
