name,figure,value
sgx_tile,bench_cycles,9908
sgx_tile,bench_dst_latency_max_cycles,7
sgx_tile,bench_equal_gather_per_cycle,1.999
sgx_tile,bench_gather_per_cycle,1.984
sgx_tile,bench_lane_busy_min_pct,99.11
sgx_tile,bench_port_busy_min_pct,99.01
sgx_tile,bench_window_end_ns,7998.7
sgx_tile,bench_window_start_ns,7054.2
sgx_tile,cell_area_um2,5833.71
sgx_tile,core_area_um2,10174.5
sgx_tile,die_area_um2,10380
sgx_tile,excepted_endpoints,0
sgx_tile,exceptions,2
sgx_tile,hold_slack_ns,0.008128
sgx_tile,period_ns,0.937
sgx_tile,power_mw,16.8176
sgx_tile,setup_slack_ns,0.089144
sgx_tile,synth_cells,30730
sgx_tile,timed_endpoints,39868
sgx_tile,wire_length_um,233513
sgx_tile_eco,bench_cycles,9908
sgx_tile_eco,bench_dst_latency_max_cycles,7
sgx_tile_eco,bench_equal_gather_per_cycle,1.999
sgx_tile_eco,bench_gather_per_cycle,1.984
sgx_tile_eco,bench_lane_busy_min_pct,99.11
sgx_tile_eco,bench_port_busy_min_pct,99.01
sgx_tile_eco,bench_window_end_ns,7998.7
sgx_tile_eco,bench_window_start_ns,7054.2
sgx_tile_eco,cell_area_um2,5853.11
sgx_tile_eco,core_area_um2,10174.5
sgx_tile_eco,die_area_um2,10380
sgx_tile_eco,excepted_endpoints,0
sgx_tile_eco,exceptions,2
sgx_tile_eco,hold_slack_ns,0.007412
sgx_tile_eco,period_ns,0.937
sgx_tile_eco,power_mw,16.9881
sgx_tile_eco,setup_slack_ns,0.075723
sgx_tile_eco,synth_cells,30730
sgx_tile_eco,timed_endpoints,39956
sgx_tile_eco,wire_length_um,245188
sgx_top,bench_cycles,9908
sgx_top,bench_dst_latency_max_cycles,7
sgx_top,bench_equal_gather_per_cycle,1.999
sgx_top,bench_gather_per_cycle,1.984
sgx_top,bench_lane_busy_min_pct,99.11
sgx_top,bench_port_busy_min_pct,99.01
sgx_top,bench_window_end_ns,7998.7
sgx_top,bench_window_start_ns,7054.2
sgx_top,cell_area_um2,4614.05
sgx_top,core_area_um2,145042
sgx_top,die_area_um2,146320
sgx_top,excepted_endpoints,360
sgx_top,exceptions,10
sgx_top,hold_slack_ns,0.010476
sgx_top,max_delays_ns,0.937
sgx_top,period_ns,0.937
sgx_top,power_mw,176.964
sgx_top,setup_slack_ns,0.032901
sgx_top,synth_cells,14897
sgx_top,timed_endpoints,44944
sgx_top,wire_length_um,1.05153e+06
sgx_top_eco,bench_cycles,9908
sgx_top_eco,bench_dst_latency_max_cycles,7
sgx_top_eco,bench_equal_gather_per_cycle,1.999
sgx_top_eco,bench_gather_per_cycle,1.984
sgx_top_eco,bench_lane_busy_min_pct,99.11
sgx_top_eco,bench_port_busy_min_pct,99.01
sgx_top_eco,bench_window_end_ns,7998.7
sgx_top_eco,bench_window_start_ns,7054.2
sgx_top_eco,cell_area_um2,4660.31
sgx_top_eco,core_area_um2,145042
sgx_top_eco,die_area_um2,146320
sgx_top_eco,excepted_endpoints,360
sgx_top_eco,exceptions,10
sgx_top_eco,hold_slack_ns,0.002707
sgx_top_eco,max_delays_ns,0.937
sgx_top_eco,period_ns,0.937
sgx_top_eco,power_mw,150.861
sgx_top_eco,setup_slack_ns,0.025308
sgx_top_eco,synth_cells,14897
sgx_top_eco,timed_endpoints,44944
sgx_top_eco,wire_length_um,1.04442e+06
