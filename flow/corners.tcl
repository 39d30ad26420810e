# TIMING CORNERS
# Setup is repaired at SS and hold at FF in one session. The SRAMs have one view, which serves both
# corners, and a partition is read at the top by the views of its routed layout.
set timing_corners {SS FF}

# The cells of every threshold voltage of the run and the SRAMs, at one defined corner
proc read_cell_libraries {corner} {
  global platform_dir vt_tag
  foreach vt $::env(ASAP7_VTS) {
    set tag $vt_tag($vt)
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

proc read_corner_libraries {} {
  global level partitions timing_corners
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_cell_libraries $corner
    if {$level eq "supercluster_builder"} {
      foreach partition $partitions {
        read_liberty -corner $corner $::env(BUILD_DIR)/$partition/abstract_routed/${partition}_$corner.lib
      }
    }
  }
}

proc read_corner_stage {name} {
  global layout_dir
  read_corner_libraries
  read_db $layout_dir/$name.odb
}

proc set_repair_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL* SDFL*}
}

# The delay cells serve hold repair alone. Setup repair took them for buffers, and one on a port
# of the merger drove 12 fF with a slew of 270 ps.
proc repair_hold {} {
  global hold_delay_cells hold_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  set_dont_use $hold_delay_cells
}

# Repair can leave a few endpoints short of hold (RSZ-0064), mostly scan inputs fed by a port buffer and one
# delay cell. Each such endpoint with setup to spare gets a delay cell of its own in front of its pin.
proc mend_hold_endpoints {} {
  global hold_mend_slack hold_mend_cell hold_mend_setup_slack
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 10000 -endpoint_path_count 1 \
                    -slack_max $hold_mend_slack] {
      set pin [get_property $path endpoint]
      set setup [find_timing_paths -path_delay max -scenes SS -to $pin -group_path_count 1]
      if {[llength $setup] && [get_property [lindex $setup 0] slack] < $hold_mend_setup_slack} {
        continue
      }
      lappend pins $pin
    }
    puts "hold mend round $round: [llength $pins] endpoints"
    if {![llength $pins]} {
      return
    }
    unset_dont_use $hold_mend_cell
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_mend_cell -load_pins [list $pin] -buffer_name hold_mend -net_name hold_mend
    }
    set_dont_use $hold_mend_cell
  }
}

# Repair works to the tighter of the two modes' budgets: the functional maximum and the shift
# minimum of 0 on every input. A partition's scan inputs are also held tighter than their budget,
# as at placement. At the top, the partitions' clock-to-output is made slower by a derate, so that
# repair shortens the feeds between partitions to their share even where the partitions' own margin
# would hide a slow feed.
proc tighten_port_budgets {} {
  global level scan_port_repair_delay partition_repair_derate
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  if {$level ne "supercluster_builder"} {
    set_input_delay {*}$outside -max $scan_port_repair_delay [get_ports scan_in*]
  } else {
    set_timing_derate -late $partition_repair_derate -cell_delay [get_cells {u_tile_* u_merger}]
  }
}

proc worst_slack_at {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_corners {} {
  global timing_corners
  foreach corner $timing_corners {
    puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack_at $corner max] [worst_slack_at $corner min]]
  }
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Insertion delay at SS from the clock pin to every register and SRAM clock pin, derates included, late or
# early. At the top the partitions' clock pins are left out, since their registers lie behind them.
proc clock_arrivals {{delay max}} {
  global partitions
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    if {[lsearch -exact $partitions [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
      continue
    }
    lappend arrivals [get_property $pin arrival_${delay}_rise]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max([llength $values], 1)}]
}

proc report_insertion {} {
  set arrivals [clock_arrivals]
  set average [mean $arrivals]
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  puts [format "insertion: %d pins, mean %.1f ps, min %.1f (%+.1f), max %.1f (%+.1f)" \
    [llength $arrivals] $average $least [expr {$least - $average}] $most [expr {$most - $average}]]
}

# Hold buffers are the repair's cells named hold*, counted against the standard cell area.
proc report_hold_buffers {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  set total [standard_cell_area]
  set share [expr {100.0 * $area / $total}]
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of %.0f um2 of cells" $count $area $share $total]
  if {$share > $::hold_buffer_limit} {
    puts "hold buffers: over the limit of $::hold_buffer_limit%"
  }
}

# SCAN CHAIN ENDS
# Setup repair also moves cells, and it once took the last flop of the top's chain 2 to 21.5 um from its
# scan_out pin, past the scan rule. Locked end flops could not be sized for the scan outputs' budgets, so an
# end flop that a repair leaves too far from its port is put back where the stage found it and locked there
# instead. The end flops are found from the scan ports, across buffers, delay cells and inverters.
proc chain_end_flop {net direction} {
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
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$direction eq "loads" && [$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {$direction eq "drivers" && [$iterm isOutputSignal]} {
        if {[string match SDF* $master]} {
          return $inst
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return ""
}

proc find_chain_ends {} {
  set block [ord::get_db_block]
  set chain_ends {}
  foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
      set flop [chain_end_flop [$bterm getNet] loads]
    } elseif {[string match scan_out* [$bterm getName]]} {
      set flop [chain_end_flop [$bterm getNet] drivers]
    } else {
      continue
    }
    if {$flop ne ""} {
      lappend chain_ends [list $flop $bterm [$flop getOrient] [$flop getLocation]]
    }
  }
  return $chain_ends
}

proc restore_chain_ends {} {
  global chain_ends scan_end_distance
  set restored 0
  foreach end $chain_ends {
    lassign $end flop bterm orient place
    set cell [$flop getBBox]
    set pin [$bterm getBBox]
    set gap [expr {(abs([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax])
      + abs([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax])) / 2}]
    if {$gap > [dbu $scan_end_distance]} {
      $flop setOrient $orient
      $flop setLocation {*}$place
      $flop setPlacementStatus LOCKED
      incr restored
    }
  }
  if {$restored > 0} {
    detailed_placement
  }
  puts "scan chain end flops put back: $restored"
}

proc release_chain_ends {} {
  global chain_ends
  foreach end $chain_ends {
    [lindex $end 0] setPlacementStatus PLACED
  }
}

# PARTITION INPUT SHARES
# The top's share of a path into a partition is its arrival at the partition's pin less the partition's mean clock
# arrival, and at FF it must not fall under the class's bound in constraints/partition_budgets.tsv. Repair meets
# only the partition's own hold requirement at the pin, which leaves a short feed next to the pin under the bound
# where the partition has hold margin inside. Each such pin with setup to spare gets a delay cell in front.
proc partition_share_bounds {} {
  global flow_dir
  set table [open [file join $flow_dir .. constraints partition_budgets.tsv]]
  set bounds {}
  foreach line [split [read $table] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    lassign [split $line "\t"] class mode from to max_ps min_ps
    if {$mode ne "func" || $from ne "top" || $min_ps eq "-" || $class eq "class"} {
      continue
    }
    foreach side [split $to ";"] {
      lassign [split $side :] partition patterns
      lappend bounds [list $partition [split $patterns ,] $min_ps]
    }
  }
  close $table
  return $bounds
}

proc mend_partition_shares {} {
  global hold_mend_cell hold_mend_setup_slack hold_share_margin
  set bounds [partition_share_bounds]
  for {set round 1} {$round <= 3} {incr round} {
    set pins {}
    set least ""
    foreach partition [block_instances] {
      set master [[$partition getMaster] getName]
      set view [open $::env(BUILD_DIR)/$master/abstract_routed/${master}_insertion_FF.txt]
      set own [string trim [read $view]]
      close $view
      # The least arrival over the corners is the early one at FF.
      set mean [expr {[get_property [get_pins [$partition getName]/clk] arrival_min_rise] + $own}]
      foreach bound $bounds {
        lassign $bound bound_master patterns least_share
        if {$bound_master ne $master} {
          continue
        }
        foreach pattern $patterns {
          foreach pin [get_pins -quiet [$partition getName]/$pattern] {
            if {[get_property $pin direction] ne "input"} {
              continue
            }
            set path [lindex [find_timing_paths -path_delay min -scenes FF -to $pin -group_path_count 1] 0]
            if {$path eq ""} {
              continue
            }
            set share [expr {[get_property [lindex [get_property $path points] end] arrival] - $mean}]
            if {$least eq "" || $share < $least} {
              set least $share
            }
            if {$share >= $least_share + $hold_share_margin} {
              continue
            }
            set setup [find_timing_paths -path_delay max -scenes SS -to $pin -group_path_count 1]
            if {[llength $setup] && [get_property [lindex $setup 0] slack] < $hold_mend_setup_slack} {
              continue
            }
            lappend pins [get_full_name $pin]
          }
        }
      }
    }
    puts [format "partition share mend round %d: least share %.1f ps at FF, %d pins" $round $least [llength $pins]]
    if {![llength $pins]} {
      return
    }
    unset_dont_use $hold_mend_cell
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_mend_cell -load_pins [list $pin] -buffer_name share_mend -net_name share_mend
    }
    set_dont_use $hold_mend_cell
  }
}
