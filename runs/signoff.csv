name,figure,value
tla_lane,bench_after_reset_wait_max,0
tla_lane,bench_cycles,8028
tla_lane,bench_event_latency_cycles,12
tla_lane,bench_lane_rate_permille,1000
tla_lane,bench_rate_window_end_ns,4981
tla_lane,bench_rate_window_start_ns,431
tla_lane,bench_readout_wait_max,5
tla_lane,bench_register_wait_max,4
tla_lane,cell_area_um2,2682.76
tla_lane,core_area_um2,8426.07
tla_lane,die_area_um2,8851.58
tla_lane,excepted_endpoints,0
tla_lane,exceptions,4
tla_lane,hold_slack_ns,0.007245
tla_lane,period_ns,1.111
tla_lane,power_mw,31.5029
tla_lane,setup_slack_ns,0.046724
tla_lane,synth_cells,15221
tla_lane,timed_endpoints,16992
tla_lane,wire_length_um,125134
tla_lane_1000,bench_after_reset_wait_max,0
tla_lane_1000,bench_cycles,8399
tla_lane_1000,bench_event_latency_cycles,12
tla_lane_1000,bench_lane_rate_permille,1000
tla_lane_1000,bench_rate_window_end_ns,4510
tla_lane_1000,bench_rate_window_start_ns,414
tla_lane_1000,bench_readout_wait_max,5
tla_lane_1000,bench_register_wait_max,4
tla_lane_1000,cell_area_um2,2729.11
tla_lane_1000,core_area_um2,8426.07
tla_lane_1000,die_area_um2,8851.58
tla_lane_1000,excepted_endpoints,0
tla_lane_1000,exceptions,4
tla_lane_1000,hold_slack_ns,0.005873
tla_lane_1000,period_ns,1
tla_lane_1000,power_mw,34.0984
tla_lane_1000,setup_slack_ns,0.033998
tla_lane_1000,synth_cells,15158
tla_lane_1000,timed_endpoints,16992
tla_lane_1000,wire_length_um,125323
tla_top,bench_after_reset_wait_max,0
tla_top,bench_cycles,8028
tla_top,bench_event_latency_cycles,12
tla_top,bench_lane_rate_permille,1000
tla_top,bench_rate_window_end_ns,4981
tla_top,bench_rate_window_start_ns,431
tla_top,bench_readout_wait_max,5
tla_top,bench_register_wait_max,4
tla_top,cell_area_um2,4482.97
tla_top,core_area_um2,58166
tla_top,die_area_um2,59234.5
tla_top,excepted_endpoints,260
tla_top,exceptions,14
tla_top,hold_slack_ns,0.003093
tla_top,max_delays_ns,11.111
tla_top,period_ns,1.111
tla_top,power_mw,141.291
tla_top,setup_slack_ns,0.004939
tla_top,synth_cells,22009
tla_top,timed_endpoints,29259
tla_top,wire_length_um,314503
tla_top_stall,bench_after_reset_wait_max,0
tla_top_stall,bench_cycles,8028
tla_top_stall,bench_event_latency_cycles,12
tla_top_stall,bench_lane_rate_permille,1000
tla_top_stall,bench_rate_window_end_ns,4981
tla_top_stall,bench_rate_window_start_ns,431
tla_top_stall,bench_readout_wait_max,5
tla_top_stall,bench_register_wait_max,4
tla_top_stall,cell_area_um2,4481.78
tla_top_stall,core_area_um2,58267.1
tla_top_stall,die_area_um2,59336.4
tla_top_stall,excepted_endpoints,258
tla_top_stall,exceptions,14
tla_top_stall,hold_slack_ns,0.001141
tla_top_stall,max_delays_ns,11.111
tla_top_stall,period_ns,1.111
tla_top_stall,power_mw,145.441
tla_top_stall,setup_slack_ns,0.015453
tla_top_stall,synth_cells,22008
tla_top_stall,timed_endpoints,29259
tla_top_stall,wire_length_um,318945
