name,figure,value
npc_cluster,bench_cycles_per_packet,20.65
npc_cluster,bench_engine_cycles_per_packet,160.15
npc_cluster,cell_area_um2,6434.8
npc_cluster,core_area_um2,140289
npc_cluster,die_area_um2,141134
npc_cluster,excepted_endpoints,856
npc_cluster,exceptions,14
npc_cluster,hold_slack_ns,0.009735
npc_cluster,max_delays_ns,1.111
npc_cluster,period_ns,1.111
npc_cluster,power_mw,139.193
npc_cluster,setup_slack_ns,0.079979
npc_cluster,synth_cells,20378
npc_cluster,timed_endpoints,44552
npc_cluster,wire_length_um,833831
npc_cluster_eco,bench_cycles_per_packet,20.65
npc_cluster_eco,bench_engine_cycles_per_packet,160.15
npc_cluster_eco,cell_area_um2,6548.91
npc_cluster_eco,core_area_um2,140289
npc_cluster_eco,die_area_um2,141134
npc_cluster_eco,excepted_endpoints,856
npc_cluster_eco,exceptions,14
npc_cluster_eco,hold_slack_ns,0.009781
npc_cluster_eco,max_delays_ns,1.111
npc_cluster_eco,period_ns,1.111
npc_cluster_eco,power_mw,139.613
npc_cluster_eco,setup_slack_ns,0.071843
npc_cluster_eco,synth_cells,20378
npc_cluster_eco,timed_endpoints,44552
npc_cluster_eco,wire_length_um,834489
npc_engine,bench_cycles_per_packet,20.65
npc_engine,bench_engine_cycles_per_packet,160.15
npc_engine,cell_area_um2,2305.08
npc_engine,core_area_um2,7906.41
npc_engine,die_area_um2,11057.9
npc_engine,excepted_endpoints,8
npc_engine,exceptions,6
npc_engine,hold_slack_ns,0.007926
npc_engine,max_delays_ns,1.111
npc_engine,period_ns,1.111
npc_engine,power_mw,16.7686
npc_engine,setup_slack_ns,0.073405
npc_engine,synth_cells,9685
npc_engine,timed_endpoints,15804
npc_engine,wire_length_um,115826
npc_engine_eco,bench_cycles_per_packet,20.65
npc_engine_eco,bench_engine_cycles_per_packet,160.15
npc_engine_eco,cell_area_um2,2313.73
npc_engine_eco,core_area_um2,7906.41
npc_engine_eco,die_area_um2,11057.9
npc_engine_eco,excepted_endpoints,8
npc_engine_eco,exceptions,6
npc_engine_eco,hold_slack_ns,0.007837
npc_engine_eco,max_delays_ns,1.111
npc_engine_eco,period_ns,1.111
npc_engine_eco,power_mw,16.8017
npc_engine_eco,setup_slack_ns,0.066091
npc_engine_eco,synth_cells,9685
npc_engine_eco,timed_endpoints,15804
npc_engine_eco,wire_length_um,115900
