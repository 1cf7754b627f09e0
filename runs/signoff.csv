name,figure,value
rosehip,bench_cost_latency_cycles,22
rosehip,bench_cycles,31965
rosehip,bench_luma_samples_per_kcycle,7984
rosehip,cell_area_um2,4335.95
rosehip,core_area_um2,97676.1
rosehip,die_area_um2,106968
rosehip,excepted_endpoints,304
rosehip,exceptions,13
rosehip,hold_slack_ns,0.007536
rosehip,max_delays_ns,2.889
rosehip,period_ns,0.889
rosehip,power_mw,149.588
rosehip,setup_slack_ns,0.065086
rosehip,synth_cells,18609
rosehip,timed_endpoints,33356
rosehip,wire_length_um,692312
rosehip_eco,bench_cost_latency_cycles,22
rosehip_eco,bench_cycles,31965
rosehip_eco,bench_luma_samples_per_kcycle,7984
rosehip_eco,cell_area_um2,4335.95
rosehip_eco,core_area_um2,97676.1
rosehip_eco,die_area_um2,106968
rosehip_eco,excepted_endpoints,304
rosehip_eco,exceptions,13
rosehip_eco,hold_slack_ns,0.007477
rosehip_eco,max_delays_ns,2.889
rosehip_eco,period_ns,0.889
rosehip_eco,power_mw,148.474
rosehip_eco,setup_slack_ns,0.015021
rosehip_eco,synth_cells,18609
rosehip_eco,timed_endpoints,33356
rosehip_eco,wire_length_um,692312
rosehip_metal_eco,bench_cost_latency_cycles,22
rosehip_metal_eco,bench_cycles,31965
rosehip_metal_eco,bench_luma_samples_per_kcycle,7984
rosehip_metal_eco,cell_area_um2,4335.95
rosehip_metal_eco,core_area_um2,97676.1
rosehip_metal_eco,die_area_um2,106968
rosehip_metal_eco,excepted_endpoints,304
rosehip_metal_eco,exceptions,13
rosehip_metal_eco,hold_slack_ns,0.007477
rosehip_metal_eco,max_delays_ns,2.889
rosehip_metal_eco,period_ns,0.889
rosehip_metal_eco,power_mw,148.475
rosehip_metal_eco,setup_slack_ns,0.01502
rosehip_metal_eco,synth_cells,18760
rosehip_metal_eco,timed_endpoints,33362
rosehip_metal_eco,wire_length_um,692694
rosehip_tile,bench_cost_latency_cycles,22
rosehip_tile,bench_cycles,31965
rosehip_tile,bench_luma_samples_per_kcycle,7984
rosehip_tile,cell_area_um2,4476.12
rosehip_tile,core_area_um2,7486.19
rosehip_tile,die_area_um2,7685.99
rosehip_tile,excepted_endpoints,8
rosehip_tile,exceptions,6
rosehip_tile,hold_slack_ns,0.00629
rosehip_tile,period_ns,0.889
rosehip_tile,power_mw,9.88208
rosehip_tile,setup_slack_ns,0.042805
rosehip_tile,synth_cells,24922
rosehip_tile,timed_endpoints,23618
rosehip_tile,wire_length_um,136222
rosehip_tile_eco,bench_cost_latency_cycles,22
rosehip_tile_eco,bench_cycles,31965
rosehip_tile_eco,bench_luma_samples_per_kcycle,7984
rosehip_tile_eco,cell_area_um2,4476.12
rosehip_tile_eco,core_area_um2,7486.19
rosehip_tile_eco,die_area_um2,7685.99
rosehip_tile_eco,excepted_endpoints,8
rosehip_tile_eco,exceptions,6
rosehip_tile_eco,hold_slack_ns,0.00629
rosehip_tile_eco,period_ns,0.889
rosehip_tile_eco,power_mw,9.77416
rosehip_tile_eco,setup_slack_ns,0.010066
rosehip_tile_eco,synth_cells,24922
rosehip_tile_eco,timed_endpoints,23618
rosehip_tile_eco,wire_length_um,136222
rosehip_tile_metal_eco,bench_cost_latency_cycles,22
rosehip_tile_metal_eco,bench_cycles,31965
rosehip_tile_metal_eco,bench_luma_samples_per_kcycle,7984
rosehip_tile_metal_eco,cell_area_um2,4476.12
rosehip_tile_metal_eco,core_area_um2,7486.19
rosehip_tile_metal_eco,die_area_um2,7685.99
rosehip_tile_metal_eco,excepted_endpoints,8
rosehip_tile_metal_eco,exceptions,6
rosehip_tile_metal_eco,hold_slack_ns,0.00629
rosehip_tile_metal_eco,period_ns,0.889
rosehip_tile_metal_eco,power_mw,9.77416
rosehip_tile_metal_eco,setup_slack_ns,0.010066
rosehip_tile_metal_eco,synth_cells,24922
rosehip_tile_metal_eco,timed_endpoints,23618
rosehip_tile_metal_eco,wire_length_um,136222
