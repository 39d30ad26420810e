source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

read_corner_stage 4_place
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_repair_dont_use
set_routing_layers -signal M2-$top_routing_layer($level) -clock $clock_routing_range($level)
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers. Each SRAM clock pin is taken off the clock before the tree and hung on the register
# tree after it, next to the nearest register that shares its clock.
set block [ord::get_db_block]
set sram_hooks {}
foreach inst [block_instances] {
  if {[lsearch -exact $::env(MACROS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact $sram_clock_pins [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 1e18
    foreach sink [[$iterm getNet] getITerms] {
      if {[[$sink getMTerm] getName] ne "CLK"} {
        continue
      }
      set location [[$sink getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $sink
      }
    }
    if {$nearest eq ""} {
      error "no register shares the clock of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend sram_hooks [list $iterm $nearest]
    $iterm disconnect
  }
}
puts "sram clock pins taken off the tree: [llength $sram_hooks]"

# SCAN CHAIN ENDS
set chain_ends [find_chain_ends]
puts "scan chain end flops: [llength $chain_ends]"

# CLOCK GATES
# The tile's label array hangs on one gate, and its weak drive made that branch the longest.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# CLOCK TREE
# The tree builder aims its leaves at the SDC's clock-path limit unless told otherwise, and at 80 ps the
# top's own registers came 50 ps later than at the libraries' own pace. It aims at that pace instead.
set stage_start [clock seconds]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_slew $clock_leaf_slew
puts "time: clock tree [expr {[clock seconds] - $stage_start}] s"

# Each SRAM's clock pins get a buffer of their own beside them, fed from the net above that
# register's leaf, because on the leaf itself their 25 fF each made them about 60 ps late.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

array unset sram_pins
foreach hook $sram_hooks {
  lassign $hook iterm register
  set leaf_buffer [net_driver [$register getNet]]
  set feed [[$leaf_buffer findITerm A] getNet]
  $iterm connect $feed
  set sram [[$iterm getInst] getName]
  lappend sram_pins($sram) [list $iterm $feed]
}
foreach sram [lsort [array names sram_pins]] {
  set loads {}
  set x 0
  set y 0
  foreach pin $sram_pins($sram) {
    lassign $pin iterm feed
    if {$feed ne [lindex $sram_pins($sram) 0 1]} {
      error "clock pins of $sram hang on different nets"
    }
    lappend loads "$sram/[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $loads]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins $loads -buffer_name sram_clkbuf -net_name sram_clk \
    -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

# ROOT BUFFERS
# The top's own registers lie nearest the root and would reach their clock well before the specification's mean.
# Buffers between the clock port and the root buffer bring their estimated mean to it, and the partitions are then
# balanced to that mean.
if {$level eq "supercluster_builder"} {
  estimate_parasitics -placement
  set port [$block findBTerm clk]
  set box [$port getBBox]
  set added 0
  while {$added < $top_root_buffers_most && $top_clock_target - [mean [clock_arrivals]] >= $partition_clock_tolerance} {
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -buffer_cell $top_root_buffer -load_pins $loads -buffer_name clkroot -net_name clkroot \
      -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {[$box yMax] + [dbu 2.0]}]]]
    detailed_placement
    estimate_parasitics -placement
    incr added
  }
  puts [format "root buffers: %d, own registers' mean %.1f ps against %s ps" $added [mean [clock_arrivals]] \
    $top_clock_target]
}

# PARTITION CLOCKS
# The tree builder set each partition's clock pin by the latency in its view and left the
# partitions' registers 40 to 80 ps ahead of the top's own. Buffers in front of each clock pin bring
# the partition's mean arrival, its pin's arrival plus its own insertion, to that of the top's
# registers.
if {$level eq "supercluster_builder"} {
  estimate_parasitics -placement
  set target [mean [clock_arrivals]]
  foreach partition [block_instances] {
    set master [[$partition getMaster] getName]
    set view [open $::env(BUILD_DIR)/$master/abstract_routed/${master}_insertion.txt]
    set own [string trim [read $view]]
    close $view
    set pin [get_pins [$partition getName]/clk]
    set box [[$partition findITerm clk] getBBox]
    set added 0
    while {$added < $partition_clock_buffers_most} {
      set early [expr {$target - [get_property $pin arrival_max_rise] - $own}]
      if {$early < $partition_clock_tolerance} {
        break
      }
      insert_buffer -buffer_cell $partition_clock_buffer -load_pins [list [get_full_name $pin]] \
        -buffer_name clkbalance -net_name clkbalance -location [list [microns [$box xMin]] [microns [$box yMin]]]
      detailed_placement
      estimate_parasitics -placement
      incr added
    }
    puts [format "partition %s: pin %.1f ps and own %.1f ps against %.1f ps, %d buffers" [$partition getName] \
      [get_property $pin arrival_max_rise] $own $target $added]
  }
}

# PORT BUFFERS
# Sign-off asks for a buffer between every switching port and the logic, the port registers too.
buffer_ports -inputs -outputs

connect_supplies
detailed_placement
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_insertion

# REPAIR
set ::clock_tree_built 1
read_sdc $::env(SDC)
tighten_port_budgets
estimate_parasitics -placement
report_corners
repair_timing -setup -setup_margin $setup_margin
detailed_placement
restore_chain_ends
estimate_parasitics -placement

repair_hold
detailed_placement
restore_chain_ends
report_hold_buffers
check_placement

# REPORTS
# Against the constraints as written, without the tighter port budgets and derates of repair
unset_timing_derate
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners
report_insertion
report_hold_buffers
report_clock_skew
report_tns
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

release_chain_ends
save_stage 5_cts
