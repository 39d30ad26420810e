source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/corners.tcl

# START
# Release 1.0's routed top, as its finish stage wrote it, with that stage's extracted wires for the slack before.
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# The start's cells, places and nets, for the report of what the stage changed
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# PATH GROUPS
# The paths that the change reaches, each read at SS for setup and FF for hold before and after the stage:
# the ingest into the tile registers (the top's tightest path at the first route), the tile registers and the mask
# register to the tile pins, where the mask gates go, and the control and readback registers that bit 31 and the
# revision change.
proc group_slack {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc report_touched_paths {when} {
  set tile_registers [get_cells u_feed.data_stage*]
  set tile_pins [get_pins u_tile_*/feed_data*]
  set mask_register [get_cells -quiet u_control_registers.mask_enable*]
  set groups [list \
    "ingest to tile registers" [list -to $tile_registers] \
    "tile registers to tile pins" [list -from $tile_registers -to $tile_pins] \
    "mask register to tile pins" [expr {[llength $mask_register] ? [list -from $mask_register -to $tile_pins] : ""}] \
    "control registers" [list -to [get_cells {u_control_registers.*}]] \
    "readback word" [list -to [get_cells {u_readback.word_data*}]]]
  foreach {name selection} $groups {
    if {$selection eq ""} {
      puts [format "eco slack %s: %-28s none" $when $name]
      continue
    }
    puts [format "eco slack %s: %-28s setup SS %7s ps, hold FF %7s ps" $when $name \
      [group_slack SS max {*}$selection] [group_slack FF min {*}$selection]]
  }
}
report_touched_paths before

# NETLIST HELPERS
set eco_cells {}
set eco_nets {}
set touched_nets {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

# The kit's scan flops have only QN, so every register output used here is the complement of the register.
proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  lappend ::touched_nets $net
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::eco_nets $net
  return $net
}

# $master is a kit cell without its suffix. The cell starts at the centre of the pins that it joins and is
# legalized with every start cell locked.
proc new_cell {master name output inputs} {
  set library_master [[ord::get_db] findMaster ${master}_ASAP7_75t_R]
  if {$library_master eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $library_master $name]
  set xs {}
  set ys {}
  foreach {pin net} [concat $inputs [list Y $output]] {
    [$inst findITerm $pin] connect $net
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getInst] getPlacementStatus] ne "NONE"} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# The pin moves to a new net, which the returned cell drives.
proc move_pin {iterm net} {
  lappend ::touched_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# MASK REGISTER
# Bit 31 of the thresholds register, written with them: payload word of a write to target 0, address 0.
set mask_name {u_control_registers.mask_enable$_SDFFE_PP0P_}
set header_n [inverted_output {u_packet_decoder.header_packet_word$_SDFF_PP0_}]
set active_n [inverted_output {u_packet_decoder.active$_SDFFE_PP0P_}]
set writing_n [inverted_output {u_packet_decoder.writing$_SDFFE_PP0P_}]
set target_n0 [inverted_output {u_packet_decoder.write_target[0]$_SDFFE_PP0P_}]
set target_n1 [inverted_output {u_packet_decoder.write_target[1]$_SDFFE_PP0P_}]
set pointer_n0 [inverted_output {u_packet_decoder.pointer[0]$_SDFFE_PP0P_}]
set pointer_n1 [inverted_output {u_packet_decoder.pointer[1]$_SDFFE_PP0P_}]
set item_n31 [inverted_output {u_packet_decoder.header_item[31]$_DFF_P_}]
set reset_n [inverted_output {u_reset.core_rst_n$_DFF_P_}]

set payload [new_net eco_mask_payload]
set address_zero [new_net eco_mask_address_zero]
set write [new_net eco_mask_write]
set write_n [new_net eco_mask_write_n]
set next_n [new_net eco_mask_next_n]
set next [new_net eco_mask_next]
set mask_n [new_net eco_mask_enable_n]
new_cell NOR3x1 eco_mask_payload_nor $payload [list A $header_n B $active_n C $writing_n]
new_cell AND4x1 eco_mask_address_and $address_zero [list A $target_n0 B $target_n1 C $pointer_n0 D $pointer_n1]
new_cell NAND2x1 eco_mask_write_nand $write_n [list A $payload B $address_zero]
new_cell INVx1 eco_mask_write_inv $write [list A $write_n]
new_cell OA22x2 eco_mask_next_oa $next_n [list A1 $item_n31 A2 $write_n B1 $mask_n B2 $write]
new_cell NOR2x1 eco_mask_reset_nor $next [list A $next_n B $reset_n]

# The register sits by the packet decoder's registers that write it, so that its long wire to the tile registers
# starts at its output, where the tiles' input budget leaves room. It takes the nearest leaf of the top's clock
# tree, and the nearest leaf of its scan enable tree that has room for one more load.
proc nearest_net {pattern x y {most_sinks 1000000}} {
  set best ""
  set best_distance inf
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SE} && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr sinks
      }
    }
    if {!$sinks || $sinks >= $most_sinks} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set xs {}
set ys {}
foreach net [list $header_n $active_n $writing_n $target_n0 $target_n1 $pointer_n0 $pointer_n1 $item_n31 $reset_n] {
  lassign [[[driver_of $net] getInst] getLocation] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {round([mean $xs])}]
set centre_y [expr {round([mean $ys])}]
set clock_leaf [nearest_net clknet_leaf_* $centre_x $centre_y]
set scan_enable_leaf [nearest_net scan_en_tree_* $centre_x $centre_y $scan_en_leaf_fanout]
lappend touched_nets $clock_leaf $scan_enable_leaf

set mask_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] $mask_name]
[$mask_flop findITerm D] connect $next
[$mask_flop findITerm CLK] connect $clock_leaf
[$mask_flop findITerm SE] connect $scan_enable_leaf
[$mask_flop findITerm QN] connect $mask_n
$mask_flop setLocation $centre_x $centre_y
$mask_flop setPlacementStatus PLACED
lappend eco_cells $mask_flop
puts "mask register: clock [$clock_leaf getName], scan enable [$scan_enable_leaf getName]"

# SCAN CHAIN
# The register joins the top chain at the link nearest to it: a top flop whose output feeds the next scan input
# directly, with both flops close.
set nearest ""
set nearest_distance inf
foreach inst [$block getInsts] {
  if {$inst eq $mask_flop || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[$iterm getInst] getLocation] next_x next_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y) + abs($next_x - $centre_x) + abs($next_y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest [list $inst $iterm]
      set nearest_distance $distance
    }
  }
}
lassign $nearest chain_flop chain_next
set chain_net [[$chain_flop findITerm QN] getNet]
[$mask_flop findITerm SI] connect $chain_net
lappend touched_nets $chain_net
move_pin $chain_next $mask_n
puts "scan chain: after [$chain_flop getName], before [[$chain_next getInst] getName]"

# The top's own chains as they now stand, traced from their scan inputs through buffers and inverters, in the
# form of the placement's stitch report
proc next_scan_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      set found [next_scan_input [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
proc chain_length {net} {
  set flops 0
  while {[set scan_input [next_scan_input $net 30]] ne ""} {
    incr flops
    set net [[[$scan_input getInst] findITerm QN] getNet]
  }
  return $flops
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [chain_length [[$block findBTerm "scan_in\[$chain\]"] getNet]]
}
puts "scan stitch: [tcl::mathop::+ {*}$lengths] flops in [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"

# MASK DISTRIBUTION
# One buffer a tile drives that tile's eight tower gates. The readback reads the register through a buffer of its
# own, so that its long wire to the top's region does not load the feed.
set mask [new_net eco_mask_enable]
new_cell INVx4 eco_mask_enable_inv $mask [list A $mask_n]
array set tile_mask {}
foreach tile {0 1 2 3} {
  set tile_mask($tile) [new_net eco_mask_enable_tile_$tile]
}

# TOWER GATES
# In each tower of each tile's word, ET[9:0] is ANDed with the complement of (mask and bit 15). Bit 15 and the
# other flags pass as they are.
set et_bits [package_constant ET_BITS]
foreach tile {0 1 2 3} {
  set tile_inst [$block findInst u_tile_$tile]
  set keeps {}
  for {set tower 0} {$tower < 8} {incr tower} {
    set flag_net [[$tile_inst findITerm "feed_data\[[expr {16 * $tower + 15}]\]"] getNet]
    lappend touched_nets $flag_net
    set keep [new_net eco_mask_keep_${tile}_$tower]
    lappend keeps $keep
    new_cell NAND2x2 eco_mask_keep_nand_${tile}_$tower $keep [list A $tile_mask($tile) B $flag_net]
    for {set bit 0} {$bit < $et_bits} {incr bit} {
      set index [expr {16 * $tower + $bit}]
      set pin [$tile_inst findITerm "feed_data\[$index\]"]
      set tower_net [$pin getNet]
      set gated [new_net eco_mask_feed_${tile}_$index]
      move_pin $pin $gated
      new_cell AND2x2 eco_mask_gate_${tile}_$index $gated [list A $tower_net B $keep]
    }
  }
  # the buffer starts at the centre of its eight gates
  new_cell BUFx4f eco_mask_buffer_$tile $tile_mask($tile) [list A $mask]
}

# READBACK
# A control item leaves the readback queue when an item is in service, no table read is out, the target is 0
# and the output word is free. Bit 31 of address 0 reads the mask, and the revision (bits 15:8 of address 2)
# reads 2 where release 1.0 read 1: bit 8 falls and bit 9 rises.
set item_valid_n [inverted_output {u_readback.item_valid$_SDFFE_PP0P_}]
set waiting_n [inverted_output {u_readback.waiting$_SDFFE_PP0P_}]
set item_target_n0 [inverted_output {u_readback.item_target[0]$_DFFE_PP_}]
set item_target_n1 [inverted_output {u_readback.item_target[1]$_DFFE_PP_}]
set readback_valid_n [inverted_output {u_readback.readback_valid$_SDFF_PP0_}]
set merger_valid_n [inverted_output {u_output_stage.merger_valid$_SDFF_PP0_}]
set item_address_n0 [inverted_output {u_readback.item_address[0]$_DFFE_PP_}]
set item_address_n1 [inverted_output {u_readback.item_address[1]$_DFFE_PP_}]

set item_valid [new_net eco_readback_item_valid]
set word_free [new_net eco_readback_word_free]
set control_target [new_net eco_readback_control_target]
set control_item [new_net eco_readback_control_item]
set item_address1 [new_net eco_readback_item_address1]
set identity_item [new_net eco_readback_identity_item]
set identity_item_n [new_net eco_readback_identity_item_n]
set threshold_item_n [new_net eco_readback_threshold_item_n]
new_cell INVx1 eco_readback_item_valid_inv $item_valid [list A $item_valid_n]
new_cell OR2x2 eco_readback_word_free_or $word_free [list A $readback_valid_n B $merger_valid_n]
new_cell AND4x1 eco_readback_control_target_and $control_target \
  [list A $item_valid B $waiting_n C $item_target_n0 D $item_target_n1]
new_cell AND2x2 eco_readback_control_item_and $control_item [list A $control_target B $word_free]
new_cell INVx1 eco_readback_item_address1_inv $item_address1 [list A $item_address_n1]
new_cell AND3x1 eco_readback_identity_and $identity_item [list A $control_item B $item_address1 C $item_address_n0]
new_cell INVx1 eco_readback_identity_inv $identity_item_n [list A $identity_item]
new_cell NAND3x1 eco_readback_threshold_nand $threshold_item_n [list A $control_item B $item_address_n1 C $item_address_n0]

proc patch_readback_bit {bit master inputs} {
  set flop [register "u_readback.word_data\[$bit\]\$_DFFE_PP_"]
  set pin [$flop findITerm D]
  set old [$pin getNet]
  set new [new_net eco_readback_word_data_$bit]
  move_pin $pin $new
  new_cell $master eco_readback_word_data_gate_$bit $new [concat [list A $old] $inputs]
}
patch_readback_bit 8 AND2x2 [list B $identity_item_n]
patch_readback_bit 9 OR2x2 [list B $identity_item]
set mask_readback_n [new_net eco_readback_mask_n]
set mask_readback [new_net eco_readback_mask]
new_cell BUFx4f eco_readback_mask_buffer $mask_readback_n [list A $mask_n]
new_cell NOR2x1 eco_readback_mask_nor $mask_readback [list A $threshold_item_n B $mask_readback_n]
patch_readback_bit 31 OR2x2 [list B $mask_readback]

connect_supplies
puts "eco netlist: [llength $eco_cells] cells and [llength $eco_nets] nets added"

# PLACEMENT
# Fill and decap give way: they are taken out, the new cells are legalized with every other cell locked, and the
# free sites are filled again as the finish stage fills them.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REPAIR OF THE CHANGED NETS
# Every start cell and every net that the change does not reach is held, so that repair buffers and sizes only
# the new logic and its nets. The clock and scan enable leaves keep their trees, and repair moves no cell (the
# router's own options for that come from the tools' include). Repair makes no cell smaller either, and keeps a
# margin of 50 ps: the mask's path to the tile pins must keep inside the
# top's share of 400 ps from its register's clock, which lies about 35 ps inside the tiles' own requirement at
# their pins, and repair does not see that share.
set eco_setup_margin 50
set_repair_dont_use
estimate_parasitics -placement
set repairable [concat $eco_nets $touched_nets]
foreach net [$block getNets] {
  if {[lsearch -exact $repairable $net] < 0 || $net eq $clock_leaf || $net eq $scan_enable_leaf} {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] < 0 && $inst ne $mask_flop} {
    $inst setDoNotTouch 1
  }
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set repair_options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_size_down {*}$repair_options
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$repair_options
set_dont_use $hold_delay_cells
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Cells that repair added are legalized as the new cells were.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    }
  }
}
puts "eco placement: $moved start cells moved"

set fill_cells {}
foreach vt $::env(ASAP7_VTS) {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
connect_supplies
check_placement

# ROUTING
# Only the nets whose pins changed lose their wires, and the router joins them and the new nets again.
set touched_nets [lsort -unique $touched_nets]
set routed_nets {}
foreach net $touched_nets {
  if {[$block findNet [$net getName]] ne "NULL"} {
    lappend routed_nets $net
  }
}
set touched_nets $routed_nets
set added_nets 0
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    incr added_nets
  }
}
set layers $bottom_routing_layer-$top_routing_layer($level)
set_routing_layers -signal $layers -clock $layers
foreach layer [array names routing_adjustment] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_routing_layer($level)] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
  }
}
set stage_start [clock seconds]
global_route -start_incremental
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
puts "time: incremental global route [expr {[clock seconds] - $stage_start}] s"
puts "eco routing: [llength $touched_nets] start nets and $added_nets new nets routed"
save_stage eco_global_route

detailed_route -output_drc $layout_dir/6_route_drc.rpt -verbose 1
puts "time: detailed route [expr {[clock seconds] - $stage_start}] s"
puts "detailed route violations: [detailed_route_num_drvs]"
save_stage eco_route

# FINAL VIEWS
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner $timing_corners {
  read_spef -corner $corner $final_dir/$level.spef
}
report_touched_paths after
report_corners
report_insertion
report_hold_buffers
report_clock_skew
report_tns

# CHANGES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
dict for {name cell} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco changes: $added cells added, $removed removed, $resized resized, $moved moved; [llength $touched_nets] start nets rerouted, $added_nets nets added"
