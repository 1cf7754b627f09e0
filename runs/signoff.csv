name,figure,value
rosehip,bench_cost_latency_cycles,22
rosehip,bench_cycles,31965
rosehip,bench_luma_samples_per_kcycle,7984
rosehip,cell_area_um2,4521.99
rosehip,core_area_um2,97676.1
rosehip,die_area_um2,106968
rosehip,excepted_endpoints,304
rosehip,exceptions,13
rosehip,hold_slack_ns,0.005459
rosehip,max_delays_ns,2.889
rosehip,period_ns,0.889
rosehip,power_mw,150.728
rosehip,setup_slack_ns,0.028653
rosehip,synth_cells,18673
rosehip,timed_endpoints,33356
rosehip,wire_length_um,693397
rosehip_tile,bench_cost_latency_cycles,22
rosehip_tile,bench_cycles,31965
rosehip_tile,bench_luma_samples_per_kcycle,7984
rosehip_tile,cell_area_um2,4540.36
rosehip_tile,core_area_um2,7486.19
rosehip_tile,die_area_um2,7685.99
rosehip_tile,excepted_endpoints,8
rosehip_tile,exceptions,6
rosehip_tile,hold_slack_ns,0.006689
rosehip_tile,period_ns,0.889
rosehip_tile,power_mw,9.77349
rosehip_tile,setup_slack_ns,0.030308
rosehip_tile,synth_cells,24922
rosehip_tile,timed_endpoints,23618
rosehip_tile,wire_length_um,129435
