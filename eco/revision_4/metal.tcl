source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
source $flow_dir/corners.tcl

# START
# The released routed top, as its finish stage wrote it, with that stage's extracted wires for the slack before.
read_corner_libraries
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
foreach corner $timing_corners {
  read_spef -corner $corner $::env(START_SPEF)
}
set block [ord::get_db_block]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
puts "revision slack before:"
report_corners

# The start's cells with fill, places and wires, for the report of what the stage changed
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  return [list [$wire getLength] [$wire length] [$wire count]]
}

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}

# REVISION TIES
# Each bit has a kept high and low tie cell side by side, and only the one of the bit's value drives the readback.
set revision_bits 8

proc tie_cell {bit side} {
  set name "u_control_registers.u_revision.bit_tie\[$bit\].u_$side"
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no tie cell $name"
  }
  return $inst
}

proc tie_output {bit side} {
  foreach iterm [[tie_cell $bit $side] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie cell of bit $bit ($side) has no output"
}

proc tie_loads {bit side} {
  set net [[tie_output $bit $side] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  if {[llength [$net getBTerms]]} {
    error "revision bit $bit: the $side tie drives a port"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc read_revision {} {
  global revision_bits
  set value 0
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set high [llength [tie_loads $bit high]]
    set low [llength [tie_loads $bit low]]
    if {$high && !$low} {
      set value [expr {$value | (1 << $bit)}]
    } elseif {$high || !$low} {
      error "revision bit $bit: $high loads on the high tie and $low on the low tie"
    }
  }
  return $value
}

# The target is the revision of the patched RTL that equivalence proves the result against.
set source [open $::env(REVISION_RTL)]
set text [read $source]
close $source
if {![regexp {localparam logic \[7:0\] REVISION = 8'd([0-9]+);} $text -> target_revision]} {
  error "$::env(REVISION_RTL) sets no REVISION"
}
set start_revision [read_revision]
puts "revision before: $start_revision, target $target_revision"

# ROUTING LAYERS
set layers $bottom_routing_layer-$top_routing_layer($level)
set_routing_layers -signal $layers -clock $layers
foreach layer [array names routing_adjustment] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_routing_layer($level)] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $routing_adjustment($layer)
  }
}

# LOADS ONTO THE OTHER TIE
# For each bit that differs, every load of the used tie moves to the other tie's output, and the net that it left
# loses its wires. The tie cells are dont_touch, which refuses a new connection on their pins, so the flag is lifted
# while a tie without a net gets one.
set touched_nets {}
set stage_start [clock seconds]
global_route -start_incremental
for {set bit 0} {$bit < $revision_bits} {incr bit} {
  set have [expr {($start_revision >> $bit) & 1}]
  set want [expr {($target_revision >> $bit) & 1}]
  if {$have == $want} {
    continue
  }
  set from [expr {$have ? "high" : "low"}]
  set to [expr {$have ? "low" : "high"}]
  set old_net [[tie_output $bit $from] getNet]
  set new_net [[tie_output $bit $to] getNet]
  if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block "revision_bit_${bit}_$to"]
    set tie [tie_cell $bit $to]
    $tie setDoNotTouch 0
    [tie_output $bit $to] connect $new_net
    $tie setDoNotTouch 1
  }
  set loads [tie_loads $bit $from]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  foreach net [list $old_net $new_net] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched_nets $net
  }
  puts "revision bit $bit: [llength $loads] load(s) from the $from tie ([$old_net getName]) to the $to tie ([$new_net getName])"
}
global_route -end_incremental -congestion_report_file $layout_dir/metal_congestion.rpt
puts "time: incremental global route [expr {[clock seconds] - $stage_start}] s"

detailed_route -output_drc $layout_dir/6_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "time: detailed route [expr {[clock seconds] - $stage_start}] s"
puts "detailed route violations: $violations"

set end_revision [read_revision]
puts "revision after: $end_revision"

# FINAL VIEWS
write_db $final_dir/$level.odb
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$level.spef
foreach corner $timing_corners {
  read_spef -corner $corner $final_dir/$level.spef
}
puts "revision slack after:"
report_corners

# CHANGES
# Fill counts as a cell here: a metal-only change leaves every cell of the base layers in place.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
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
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    incr rerouted
  }
}
set unrouted 0
foreach net [lsort -unique $touched_nets] {
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "revision: net [$net getName] has loads and no wire"
    incr unrouted
  }
}
puts "revision changes: $added cells added, $removed removed, $resized resized, $moved moved (fill included);\
  [llength [lsort -unique $touched_nets]] tie nets changed, $rerouted nets rerouted"

set faults {}
if {$added || $removed || $resized || $moved} {
  lappend faults "cells changed"
}
if {$violations} {
  lappend faults "$violations router violations"
}
if {$unrouted} {
  lappend faults "$unrouted tie nets unrouted"
}
if {$end_revision != $target_revision} {
  lappend faults "revision $end_revision, not $target_revision"
}
if {[llength $faults]} {
  error "revision stage: [join $faults {, }]"
}
