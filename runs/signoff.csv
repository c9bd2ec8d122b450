name,figure,value
npc_cluster,bench_cycles_per_packet,20.65
npc_cluster,bench_engine_cycles_per_packet,160.15
npc_cluster,cell_area_um2,8052.78
npc_cluster,core_area_um2,155385
npc_cluster,die_area_um2,156275
npc_cluster,excepted_endpoints,852
npc_cluster,exceptions,14
npc_cluster,hold_slack_ns,0.009497
npc_cluster,max_delays_ns,1.111
npc_cluster,period_ns,1.111
npc_cluster,power_mw,186.471
npc_cluster,setup_slack_ns,0.040648
npc_cluster,synth_cells,19854
npc_cluster,timed_endpoints,44574
npc_cluster,wire_length_um,896938
npc_cluster_eco,bench_cycles_per_packet,20.65
npc_cluster_eco,bench_engine_cycles_per_packet,160.15
npc_cluster_eco,cell_area_um2,8295.85
npc_cluster_eco,core_area_um2,155385
npc_cluster_eco,die_area_um2,156275
npc_cluster_eco,excepted_endpoints,852
npc_cluster_eco,exceptions,14
npc_cluster_eco,hold_slack_ns,0.009404
npc_cluster_eco,max_delays_ns,1.111
npc_cluster_eco,period_ns,1.111
npc_cluster_eco,power_mw,187.002
npc_cluster_eco,setup_slack_ns,0.040081
npc_cluster_eco,synth_cells,19854
npc_cluster_eco,timed_endpoints,44574
npc_cluster_eco,wire_length_um,905983
npc_engine,bench_cycles_per_packet,20.65
npc_engine,bench_engine_cycles_per_packet,160.15
npc_engine,cell_area_um2,2390.93
npc_engine,core_area_um2,11608
npc_engine,die_area_um2,12345.2
npc_engine,excepted_endpoints,8
npc_engine,exceptions,6
npc_engine,hold_slack_ns,0.006507
npc_engine,max_delays_ns,1.111
npc_engine,period_ns,1.111
npc_engine,power_mw,22.5853
npc_engine,setup_slack_ns,0.058276
npc_engine,synth_cells,9562
npc_engine,timed_endpoints,15796
npc_engine,wire_length_um,110106
npc_engine_eco,bench_cycles_per_packet,20.65
npc_engine_eco,bench_engine_cycles_per_packet,160.15
npc_engine_eco,cell_area_um2,2410.03
npc_engine_eco,core_area_um2,11608
npc_engine_eco,die_area_um2,12345.2
npc_engine_eco,excepted_endpoints,8
npc_engine_eco,exceptions,6
npc_engine_eco,hold_slack_ns,0.006059
npc_engine_eco,max_delays_ns,1.111
npc_engine_eco,period_ns,1.111
npc_engine_eco,power_mw,22.6244
npc_engine_eco,setup_slack_ns,0.05024
npc_engine_eco,synth_cells,9562
npc_engine_eco,timed_endpoints,15796
npc_engine_eco,wire_length_um,110500
