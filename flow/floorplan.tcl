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
