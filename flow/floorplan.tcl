source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl

read_physical_libraries
suppress_message PPL 70
read_timing_libraries SS
read_verilog $::env(NETLIST)
link_design $level

set site_name asap7sc7p5t
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set tap_master TAPCELL_ASAP7_75t_[lindex $::env(ASAP7_VTS) 0]
set cell_area [cell_area_after_scan]

# OUTLINE OF RTL FREEZE
# The die that the level's own script derived gives way to the frozen one, with the core inside it.
proc frozen_die {width height area} {
  global level frozen_outline frozen_outline_margin target_utilization core_margin
  if {![info exists frozen_outline($level)]} {
    return [list $width $height]
  }
  lassign $frozen_outline($level) width height
  set utilization [expr {$area / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]
  puts [format "frozen outline %.3f x %.3f um: %.1f%% of the core, start %.0f%%" $width $height [expr {100 * $utilization}] \
    [expr {100 * $target_utilization($level)}]]
  if {$utilization > $target_utilization($level) + $frozen_outline_margin} {
    error [format "the netlist needs %.1f%% of the frozen core, more than %.0f%% + %.0f%%" [expr {100 * $utilization}] \
      [expr {100 * $target_utilization($level)}] [expr {100 * $frozen_outline_margin}]]
  }
  return [list $width $height]
}

switch $level {
  cluster_tile {source $flow_dir/floorplan_tile.tcl}
  cluster_merger {source $flow_dir/floorplan_merger.tcl}
  supercluster_builder {source $flow_dir/floorplan_top.tcl}
}

check_all_pins_placed

# SUMMARY
set core [[ord::get_db_block] getCoreArea]
set core_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach macro [block_instances] {
  set macro_area [expr {$macro_area + [master_area [$macro getMaster]]}]
}
puts [format "floorplan %s: core %.2f x %.2f um, cells after scan swap %.0f um2, blocks %.0f um2, utilization %.1f%%" \
  $level [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_um2}]]

save_stage 1_floorplan
