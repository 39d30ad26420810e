name,figure,value
cluster_merger,bench_event_interval_cycles,324
cluster_merger,bench_latency_cycles,417
cluster_merger,cell_area_um2,6935.59
cluster_merger,core_area_um2,12283
cluster_merger,die_area_um2,13644.9
cluster_merger,excepted_endpoints,0
cluster_merger,exceptions,1
cluster_merger,hold_slack_ns,0.006407
cluster_merger,period_ns,0.693
cluster_merger,power_mw,19.44
cluster_merger,setup_slack_ns,0.024446
cluster_merger,synth_cells,32459
cluster_merger,timed_endpoints,60295
cluster_merger,wire_length_um,220183
