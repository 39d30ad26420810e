source [file join [file dirname [info script]] common.tcl]
source $flow_dir/corners.tcl

read_corner_stage 5_cts
set ::clock_tree_built 1
read_sdc $::env(SDC)
tighten_port_budgets
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_repair_dont_use

# GRID CLEARANCE AT PARTITION PINS
# The grid's M6 strap under the upper tiles lies 0.16 um from their M5 pin row, and its vias and
# the M5 strap ends in that gap left about 330 pins without a clean way in (EOL and spacing on M4
# and M5). The M5 straps and their M5-M6 vias are cut back to this clearance from every partition
# edge. Each strap keeps its other vias, and the M6 strap its M7 vias.
set grid_pin_clearance [dbu 0.7]
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set cut_shapes 0
foreach partition [block_instances] {
  if {[lsearch -exact $partitions [[$partition getMaster] getName]] < 0} {
    continue
  }
  set box [$partition getBBox]
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]} {
          continue
        }
        set below [expr {[$sbox yMax] <= [$box yMin] && [$box yMin] - [$sbox yMax] < $grid_pin_clearance}]
        set above [expr {[$sbox yMin] >= [$box yMax] && [$sbox yMin] - [$box yMax] < $grid_pin_clearance}]
        if {!$below && !$above} {
          continue
        }
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          if {[$via getBottomLayer] eq $m5} {
            odb::dbSBox_destroy $sbox
            incr cut_shapes
          }
        } elseif {[$sbox getTechLayer] eq $m5} {
          set low [expr {$above ? [$box yMax] + $grid_pin_clearance : [$sbox yMin]}]
          set high [expr {$below ? [$box yMin] - $grid_pin_clearance : [$sbox yMax]}]
          if {$high > $low} {
            odb::dbSBox_create $swire $m5 [$sbox xMin] $low [$sbox xMax] $high [$sbox getWireShapeType]
          }
          odb::dbSBox_destroy $sbox
          incr cut_shapes
        }
      }
    }
  }
}
puts "grid shapes cut back at partition edges: $cut_shapes"
if {$cut_shapes} {
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# SCAN CHAIN ENDS
set chain_ends [find_chain_ends]
puts "scan chain end flops: [llength $chain_ends]"

# GLOBAL ROUTE
set_level_routing_layers
set stage_start [clock seconds]
global_route -congestion_report_file $layout_dir/6_route_congestion.rpt
puts "time: global route [expr {[clock seconds] - $stage_start}] s"
estimate_parasitics -global_routing
report_corners

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
restore_chain_ends
global_route -end_incremental -congestion_report_file $layout_dir/6_route_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_corners
report_hold_buffers
puts "time: repair on global routes [expr {[clock seconds] - $stage_start}] s"

# DETAILED ROUTE
set extraction_rules $platform_dir/rcx_patterns.rules
detailed_route -output_drc $layout_dir/6_route_drc.rpt -verbose 1
puts "time: detailed route [expr {[clock seconds] - $stage_start}] s"
puts "detailed route violations: [detailed_route_num_drvs]"

# REPAIR ON EXTRACTED WIRES
# Routing moves setup and hold by a few ps, so the misses are mended on the extracted layout,
# and the changed nets are routed again.
proc read_extracted_wires {name} {
  global layout_dir timing_corners extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $layout_dir/$name.spef
  foreach corner $timing_corners {
    read_spef -corner $corner $layout_dir/$name.spef
  }
}

read_extracted_wires 6_route
report_corners
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
mend_hold_endpoints
if {$level eq "supercluster_builder"} {
  mend_partition_shares
}
detailed_placement
restore_chain_ends
global_route -end_incremental
detailed_route -output_drc $layout_dir/6_route_drc.rpt -verbose 1
puts "time: repair on extracted wires [expr {[clock seconds] - $stage_start}] s"
puts "detailed route violations: [detailed_route_num_drvs]"
check_placement

release_chain_ends
save_stage 6_route

# REPORTS
# Against the constraints as written, on extracted wires, without the derates of repair
unset_timing_derate
read_sdc $::env(SDC)
read_extracted_wires 6_route
report_corners
report_insertion
report_hold_buffers
report_clock_skew
report_tns
report_wire_length -summary
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
