name,figure,value
rosehip_1200,bench_cost_latency_cycles,22
rosehip_1200,bench_cycles,31970
rosehip_1200,bench_luma_samples_per_kcycle,7984
rosehip_1200,cell_area_um2,4421.11
rosehip_1200,core_area_um2,97676.1
rosehip_1200,die_area_um2,106968
rosehip_1200,excepted_endpoints,304
rosehip_1200,exceptions,13
rosehip_1200,hold_slack_ns,0.005852
rosehip_1200,max_delays_ns,2.833
rosehip_1200,period_ns,0.833
rosehip_1200,power_mw,157.53
rosehip_1200,setup_slack_ns,0.025566
rosehip_1200,synth_cells,18599
rosehip_1200,timed_endpoints,32918
rosehip_1200,wire_length_um,674599
rosehip_1200_eco,bench_cost_latency_cycles,22
rosehip_1200_eco,bench_cycles,31970
rosehip_1200_eco,bench_luma_samples_per_kcycle,7984
rosehip_1200_eco,cell_area_um2,4421.11
rosehip_1200_eco,core_area_um2,97676.1
rosehip_1200_eco,die_area_um2,106968
rosehip_1200_eco,excepted_endpoints,304
rosehip_1200_eco,exceptions,13
rosehip_1200_eco,hold_slack_ns,0.005852
rosehip_1200_eco,max_delays_ns,2.833
rosehip_1200_eco,period_ns,0.833
rosehip_1200_eco,power_mw,156.258
rosehip_1200_eco,setup_slack_ns,0.01501
rosehip_1200_eco,synth_cells,18599
rosehip_1200_eco,timed_endpoints,32918
rosehip_1200_eco,wire_length_um,674599
rosehip_eco,bench_cost_latency_cycles,22
rosehip_eco,bench_cycles,31965
rosehip_eco,bench_luma_samples_per_kcycle,7984
rosehip_eco,cell_area_um2,4421.11
rosehip_eco,core_area_um2,97676.1
rosehip_eco,die_area_um2,106968
rosehip_eco,excepted_endpoints,304
rosehip_eco,exceptions,13
rosehip_eco,hold_slack_ns,0.005852
rosehip_eco,max_delays_ns,2.889
rosehip_eco,period_ns,0.889
rosehip_eco,power_mw,148.296
rosehip_eco,setup_slack_ns,0.07101
rosehip_eco,synth_cells,18599
rosehip_eco,timed_endpoints,32918
rosehip_eco,wire_length_um,674599
rosehip_tile_1200,bench_cost_latency_cycles,22
rosehip_tile_1200,bench_cycles,31970
rosehip_tile_1200,bench_luma_samples_per_kcycle,7984
rosehip_tile_1200,cell_area_um2,4499.8
rosehip_tile_1200,core_area_um2,7486.19
rosehip_tile_1200,die_area_um2,7685.99
rosehip_tile_1200,excepted_endpoints,8
rosehip_tile_1200,exceptions,6
rosehip_tile_1200,hold_slack_ns,0.008426
rosehip_tile_1200,period_ns,0.833
rosehip_tile_1200,power_mw,10.4071
rosehip_tile_1200,setup_slack_ns,0.029271
rosehip_tile_1200,synth_cells,24984
rosehip_tile_1200,timed_endpoints,23618
rosehip_tile_1200,wire_length_um,143074
rosehip_tile_1200_eco,bench_cost_latency_cycles,22
rosehip_tile_1200_eco,bench_cycles,31970
rosehip_tile_1200_eco,bench_luma_samples_per_kcycle,7984
rosehip_tile_1200_eco,cell_area_um2,4499.8
rosehip_tile_1200_eco,core_area_um2,7486.19
rosehip_tile_1200_eco,die_area_um2,7685.99
rosehip_tile_1200_eco,excepted_endpoints,8
rosehip_tile_1200_eco,exceptions,6
rosehip_tile_1200_eco,hold_slack_ns,0.008286
rosehip_tile_1200_eco,period_ns,0.833
rosehip_tile_1200_eco,power_mw,10.3024
rosehip_tile_1200_eco,setup_slack_ns,0.010013
rosehip_tile_1200_eco,synth_cells,24984
rosehip_tile_1200_eco,timed_endpoints,23618
rosehip_tile_1200_eco,wire_length_um,143074
rosehip_tile_eco,bench_cost_latency_cycles,22
rosehip_tile_eco,bench_cycles,31965
rosehip_tile_eco,bench_luma_samples_per_kcycle,7984
rosehip_tile_eco,cell_area_um2,4499.8
rosehip_tile_eco,core_area_um2,7486.19
rosehip_tile_eco,die_area_um2,7685.99
rosehip_tile_eco,excepted_endpoints,8
rosehip_tile_eco,exceptions,6
rosehip_tile_eco,hold_slack_ns,0.008286
rosehip_tile_eco,period_ns,0.889
rosehip_tile_eco,power_mw,9.65686
rosehip_tile_eco,setup_slack_ns,0.066013
rosehip_tile_eco,synth_cells,24984
rosehip_tile_eco,timed_endpoints,23618
rosehip_tile_eco,wire_length_um,143074
