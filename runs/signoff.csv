name,figure,value
cluster_merger,bench_event_interval_cycles,324
cluster_merger,bench_latency_cycles,417
cluster_merger,cell_area_um2,6974.42
cluster_merger,core_area_um2,12283
cluster_merger,die_area_um2,13644.9
cluster_merger,excepted_endpoints,0
cluster_merger,exceptions,1
cluster_merger,hold_slack_ns,0.004686
cluster_merger,period_ns,0.693
cluster_merger,power_mw,19.673
cluster_merger,setup_slack_ns,0.025625
cluster_merger,synth_cells,32648
cluster_merger,timed_endpoints,60295
cluster_merger,wire_length_um,222237
cluster_tile,bench_event_interval_cycles,324
cluster_tile,bench_latency_cycles,417
cluster_tile,cell_area_um2,14250.4
cluster_tile,core_area_um2,22984.1
cluster_tile,die_area_um2,24312.6
cluster_tile,excepted_endpoints,0
cluster_tile,exceptions,1
cluster_tile,hold_slack_ns,0.010497
cluster_tile,period_ns,0.693
cluster_tile,power_mw,85.5595
cluster_tile,setup_slack_ns,0.021076
cluster_tile,synth_cells,73761
cluster_tile,timed_endpoints,113532
cluster_tile,wire_length_um,592201
supercluster_builder,bench_event_interval_cycles,324
supercluster_builder,bench_latency_cycles,417
supercluster_builder,cell_area_um2,1093.89
supercluster_builder,core_area_um2,126984
supercluster_builder,die_area_um2,130096
supercluster_builder,excepted_endpoints,268
supercluster_builder,exceptions,2
supercluster_builder,hold_slack_ns,0.010833
supercluster_builder,period_ns,0.693
supercluster_builder,power_mw,241.831
supercluster_builder,setup_slack_ns,0.048753
supercluster_builder,synth_cells,3548
supercluster_builder,timed_endpoints,18555
supercluster_builder,wire_length_um,317962
supercluster_builder_tower_mask,bench_event_interval_cycles,324
supercluster_builder_tower_mask,bench_latency_cycles,407
supercluster_builder_tower_mask,cell_area_um2,1129.94
supercluster_builder_tower_mask,core_area_um2,126984
supercluster_builder_tower_mask,die_area_um2,130096
supercluster_builder_tower_mask,excepted_endpoints,268
supercluster_builder_tower_mask,exceptions,2
supercluster_builder_tower_mask,hold_slack_ns,0.010956
supercluster_builder_tower_mask,period_ns,0.693
supercluster_builder_tower_mask,power_mw,241.822
supercluster_builder_tower_mask,setup_slack_ns,0.048673
supercluster_builder_tower_mask,synth_cells,3585
supercluster_builder_tower_mask,timed_endpoints,18560
supercluster_builder_tower_mask,wire_length_um,320839
