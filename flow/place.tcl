source [file join [file dirname [info script]] common.tcl]
source $flow_dir/pins.tcl

read_stage 3_scan_swap
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* ICG* DHL* DLL* SDFL*}
set_routing_layers -signal M2-$top_routing_layer($level) -clock M2-$top_routing_layer($level)

# SCAN PORT MARGIN
# The top's wires between its scan ports and a partition's scan pins are the longest of the
# design, so repair holds the partition's part of the scan input paths under its budget by a margin.
# The scan outputs' own budget is already tight.
if {$level ne "supercluster_builder"} {
  set_input_delay {*}[at_mean_arrival clk] -max $scan_port_repair_delay [get_ports scan_in*]
}

# GLOBAL PLACEMENT
set stage_start [clock seconds]
global_placement -timing_driven -density $placement_density -skip_io
puts "time: global placement [expr {[clock seconds] - $stage_start}] s"

# SCAN WIRES
# The top's buffers on its wires between scan ports and tiles go in first, so that the spare islands cover them.
if {$level eq "supercluster_builder"} {
  source $flow_dir/scan_wires.tcl
}

# SPARE CELLS AND REVISION TIES
source $flow_dir/spares.tcl

# SCAN STITCH
source $flow_dir/scan_stitch.tcl
connect_supplies
detailed_placement

# REPAIR
# The chains' end flops are locked, so that repair does not move them away from their ports.
foreach flop $end_flops {
  $flop setPlacementStatus LOCKED
}
# Slew and load limits are held with a margin, and wide nets are split, because the first global
# route makes the far ends of a wide net slower than the placement's estimate.
set_max_fanout $repair_max_fanout [current_design]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
foreach flop $end_flops {
  $flop setPlacementStatus PLACED
}
check_placement
puts "time: repair and detailed placement [expr {[clock seconds] - $stage_start}] s"

# REPORTS
# Against the constraints as written, without the scan port margin
read_sdc $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 3 -format end

save_stage 4_place
