name,figure,value
npc_cluster_eco,bench_cycles_per_packet,20.62
npc_cluster_eco,bench_engine_cycles_per_packet,159.88
npc_cluster_eco,cell_area_um2,7208.19
npc_cluster_eco,core_area_um2,155385
npc_cluster_eco,die_area_um2,156275
npc_cluster_eco,excepted_endpoints,848
npc_cluster_eco,exceptions,14
npc_cluster_eco,hold_slack_ns,0.00812
npc_cluster_eco,max_delays_ns,1.111
npc_cluster_eco,period_ns,1.111
npc_cluster_eco,power_mw,187.865
npc_cluster_eco,setup_slack_ns,0.065985
npc_cluster_eco,synth_cells,17642
npc_cluster_eco,timed_endpoints,38544
npc_cluster_eco,wire_length_um,816709
npc_engine,bench_cycles_per_packet,20.62
npc_engine,bench_engine_cycles_per_packet,159.88
npc_engine,cell_area_um2,2408.98
npc_engine,core_area_um2,11608
npc_engine,die_area_um2,12345.2
npc_engine,excepted_endpoints,8
npc_engine,exceptions,6
npc_engine,hold_slack_ns,0.009947
npc_engine,max_delays_ns,1.111
npc_engine,period_ns,1.111
npc_engine,power_mw,22.7532
npc_engine,setup_slack_ns,0.041042
npc_engine,synth_cells,9632
npc_engine,timed_endpoints,15862
npc_engine,wire_length_um,115427
npc_engine_eco,bench_cycles_per_packet,20.62
npc_engine_eco,bench_engine_cycles_per_packet,159.88
npc_engine_eco,cell_area_um2,2429.28
npc_engine_eco,core_area_um2,11608
npc_engine_eco,die_area_um2,12345.2
npc_engine_eco,excepted_endpoints,8
npc_engine_eco,exceptions,6
npc_engine_eco,hold_slack_ns,0.007475
npc_engine_eco,max_delays_ns,1.111
npc_engine_eco,period_ns,1.111
npc_engine_eco,power_mw,22.7927
npc_engine_eco,setup_slack_ns,0.036705
npc_engine_eco,synth_cells,9632
npc_engine_eco,timed_endpoints,15862
npc_engine_eco,wire_length_um,115790
