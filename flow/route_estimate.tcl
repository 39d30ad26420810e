source [file join [file dirname [info script]] common.tcl]

read_stage 4_place
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set layers M2-$top_routing_layer($level)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

# A first global route of the placed design, for its overflow and the slack on routed wires
global_route -allow_congestion -congestion_report_file $layout_dir/5_route_estimate_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 1000 -format end > $layout_dir/5_route_estimate_ends.rpt
