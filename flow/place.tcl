source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl

read_stage 3_scan_swap
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL* SDFL*}
set_routing_layers -signal M2-$top_routing_layer($level) -clock M2-$top_routing_layer($level)

if {$level eq "supercluster_builder" && $upper_feed_fences} {
  source $flow_dir/feed_regions.tcl
}

# GLOBAL PLACEMENT
set stage_start [clock seconds]
global_placement -timing_driven -density $placement_density -skip_io
puts "time: global placement [expr {[clock seconds] - $stage_start}] s"

# SCAN STITCH
source $flow_dir/scan_stitch.tcl
connect_supplies
detailed_placement

# REPAIR
# The chains' last flops are locked, so that repair does not move them away from their ports.
foreach flop $last_flops {
  $flop setPlacementStatus LOCKED
}
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach flop $last_flops {
  $flop setPlacementStatus PLACED
}
check_placement
puts "time: repair and detailed placement [expr {[clock seconds] - $stage_start}] s"

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 3 -format end

save_stage 4_place
