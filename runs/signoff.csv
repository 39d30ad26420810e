name,figure,value
cluster_merger,bench_event_interval_cycles,324
cluster_merger,bench_latency_cycles,407
cluster_merger,cell_area_um2,7011.65
cluster_merger,core_area_um2,12283
cluster_merger,die_area_um2,13644.9
cluster_merger,excepted_endpoints,0
cluster_merger,exceptions,1
cluster_merger,hold_slack_ns,0.006994
cluster_merger,period_ns,0.693
cluster_merger,power_mw,19.8853
cluster_merger,setup_slack_ns,0.030995
cluster_merger,synth_cells,32648
cluster_merger,timed_endpoints,60439
cluster_merger,wire_length_um,222154
cluster_tile,bench_event_interval_cycles,324
cluster_tile,bench_latency_cycles,407
cluster_tile,cell_area_um2,14380.9
cluster_tile,core_area_um2,22984.1
cluster_tile,die_area_um2,24312.6
cluster_tile,excepted_endpoints,0
cluster_tile,exceptions,1
cluster_tile,hold_slack_ns,0.010977
cluster_tile,period_ns,0.693
cluster_tile,power_mw,84.416
cluster_tile,setup_slack_ns,0.023671
cluster_tile,synth_cells,73761
cluster_tile,timed_endpoints,113868
cluster_tile,wire_length_um,595169
supercluster_builder,bench_event_interval_cycles,324
supercluster_builder,bench_latency_cycles,407
supercluster_builder,cell_area_um2,1344.42
supercluster_builder,core_area_um2,126984
supercluster_builder,die_area_um2,130096
supercluster_builder,excepted_endpoints,268
supercluster_builder,exceptions,2
supercluster_builder,hold_slack_ns,0.011916
supercluster_builder,period_ns,0.693
supercluster_builder,power_mw,242.421
supercluster_builder,setup_slack_ns,0.064732
supercluster_builder,synth_cells,3625
supercluster_builder,timed_endpoints,18893
supercluster_builder,wire_length_um,324767
supercluster_builder_release_1_3,bench_event_interval_cycles,324
supercluster_builder_release_1_3,bench_latency_cycles,407
supercluster_builder_release_1_3,cell_area_um2,1242.3
supercluster_builder_release_1_3,core_area_um2,126984
supercluster_builder_release_1_3,die_area_um2,130096
supercluster_builder_release_1_3,excepted_endpoints,268
supercluster_builder_release_1_3,exceptions,2
supercluster_builder_release_1_3,hold_slack_ns,0.013189
supercluster_builder_release_1_3,period_ns,0.693
supercluster_builder_release_1_3,power_mw,242.34
supercluster_builder_release_1_3,setup_slack_ns,0.059449
supercluster_builder_release_1_3,synth_cells,3615
supercluster_builder_release_1_3,timed_endpoints,18884
supercluster_builder_release_1_3,wire_length_um,329233
supercluster_builder_trial_1_4,bench_event_interval_cycles,324
supercluster_builder_trial_1_4,bench_latency_cycles,407
supercluster_builder_trial_1_4,cell_area_um2,1344.42
supercluster_builder_trial_1_4,core_area_um2,126984
supercluster_builder_trial_1_4,die_area_um2,130096
supercluster_builder_trial_1_4,excepted_endpoints,268
supercluster_builder_trial_1_4,exceptions,2
supercluster_builder_trial_1_4,hold_slack_ns,0.011886
supercluster_builder_trial_1_4,period_ns,0.693
supercluster_builder_trial_1_4,power_mw,242.434
supercluster_builder_trial_1_4,setup_slack_ns,0.056367
supercluster_builder_trial_1_4,synth_cells,3624
supercluster_builder_trial_1_4,timed_endpoints,18897
supercluster_builder_trial_1_4,wire_length_um,325491
