name,figure,value
tree_aggregator-base,bench_pixel_cycles,12
tree_aggregator-base,bench_tile_latency_cycles,1047
tree_aggregator-base,bench_tile_latency_spread,0
tree_aggregator-base,bench_tree_cycles,2558
tree_aggregator-base,cell_area_um2,7191.8
tree_aggregator-base,core_area_um2,50876.3
tree_aggregator-base,die_area_um2,53061.4
tree_aggregator-base,excepted_endpoints,1187
tree_aggregator-base,exceptions,15
tree_aggregator-base,hold_slack_ns,0.010362
tree_aggregator-base,max_delays_ns,1.122
tree_aggregator-base,period_ns,1.122
tree_aggregator-base,power_mw,85.3517
tree_aggregator-base,setup_slack_ns,0.043359
tree_aggregator-base,synth_cells,42354
tree_aggregator-base,timed_endpoints,40876
tree_aggregator-base,wire_length_um,381981
tree_aggregator-eco_a,bench_pixel_cycles,12
tree_aggregator-eco_a,bench_tile_latency_cycles,1047
tree_aggregator-eco_a,bench_tile_latency_spread,0
tree_aggregator-eco_a,bench_tree_cycles,2558
tree_aggregator-eco_a,cell_area_um2,7191.8
tree_aggregator-eco_a,core_area_um2,50876.3
tree_aggregator-eco_a,die_area_um2,53061.4
tree_aggregator-eco_a,eco_instances,24
tree_aggregator-eco_a,excepted_endpoints,1187
tree_aggregator-eco_a,exceptions,15
tree_aggregator-eco_a,hold_slack_ns,0.010362
tree_aggregator-eco_a,max_delays_ns,1.122
tree_aggregator-eco_a,period_ns,1.122
tree_aggregator-eco_a,power_mw,85.3588
tree_aggregator-eco_a,setup_slack_ns,0.043359
tree_aggregator-eco_a,synth_cells,42463
tree_aggregator-eco_a,timed_endpoints,40876
tree_aggregator-eco_a,wire_length_um,381981
tree_aggregator-eco_b,bench_pixel_cycles,12
tree_aggregator-eco_b,bench_tile_latency_cycles,1047
tree_aggregator-eco_b,bench_tile_latency_spread,0
tree_aggregator-eco_b,bench_tree_cycles,2558
tree_aggregator-eco_b,cell_area_um2,7202.81
tree_aggregator-eco_b,core_area_um2,50876.3
tree_aggregator-eco_b,die_area_um2,53061.4
tree_aggregator-eco_b,eco_instances,88
tree_aggregator-eco_b,excepted_endpoints,1203
tree_aggregator-eco_b,exceptions,15
tree_aggregator-eco_b,hold_slack_ns,0.010357
tree_aggregator-eco_b,max_delays_ns,1.122
tree_aggregator-eco_b,period_ns,1.122
tree_aggregator-eco_b,power_mw,85.1273
tree_aggregator-eco_b,setup_slack_ns,0.043344
tree_aggregator-eco_b,synth_cells,43295
tree_aggregator-eco_b,timed_endpoints,40936
tree_aggregator-eco_b,wire_length_um,384264
tree_aggregator-eco_c,bench_pixel_cycles,12
tree_aggregator-eco_c,bench_tile_latency_cycles,1047
tree_aggregator-eco_c,bench_tile_latency_spread,0
tree_aggregator-eco_c,bench_tree_cycles,2558
tree_aggregator-eco_c,cell_area_um2,7202.81
tree_aggregator-eco_c,core_area_um2,50876.3
tree_aggregator-eco_c,die_area_um2,53061.4
tree_aggregator-eco_c,eco_instances,0
tree_aggregator-eco_c,excepted_endpoints,1207
tree_aggregator-eco_c,exceptions,15
tree_aggregator-eco_c,hold_slack_ns,0.010358
tree_aggregator-eco_c,max_delays_ns,1.122
tree_aggregator-eco_c,period_ns,1.122
tree_aggregator-eco_c,power_mw,85.1285
tree_aggregator-eco_c,setup_slack_ns,0.043527
tree_aggregator-eco_c,synth_cells,42835
tree_aggregator-eco_c,timed_endpoints,41008
tree_aggregator-eco_c,wire_length_um,386074
tree_aggregator_compact,bench_pixel_cycles,12
tree_aggregator_compact,bench_tile_latency_cycles,1047
tree_aggregator_compact,bench_tile_latency_spread,0
tree_aggregator_compact,bench_tree_cycles,2558
tree_aggregator_compact,cell_area_um2,7059.91
tree_aggregator_compact,core_area_um2,43031.6
tree_aggregator_compact,die_area_um2,45042.8
tree_aggregator_compact,excepted_endpoints,1207
tree_aggregator_compact,exceptions,15
tree_aggregator_compact,hold_slack_ns,0.007952
tree_aggregator_compact,max_delays_ns,1.122
tree_aggregator_compact,period_ns,1.122
tree_aggregator_compact,power_mw,65.1459
tree_aggregator_compact,setup_slack_ns,0.053512
tree_aggregator_compact,synth_cells,42921
tree_aggregator_compact,timed_endpoints,41058
tree_aggregator_compact,wire_length_um,376994
