name,figure,value
wdf_engine,bench_apb_register_wait_max,5
wdf_engine,bench_apb_reset_wait_max,7
wdf_engine,bench_apb_wait_max,6
wdf_engine,bench_cycles,63895
wdf_engine,bench_frame_backlog,0
wdf_engine,bench_frame_margin_cycles,281
wdf_engine,bench_ingress_stall_cycles,0
wdf_engine,bench_lanes,3
wdf_engine,bench_latency_cycles,972
wdf_engine,bench_sample_cycles,329.53
wdf_engine,bench_throughput_frame_margin_cycles,543
wdf_engine,bench_window_end_ns,119071
wdf_engine,bench_window_start_ns,58201
wdf_engine,cell_area_um2,15440.6
wdf_engine,core_area_um2,41044.9
wdf_engine,die_area_um2,42851.6
wdf_engine,excepted_endpoints,5536
wdf_engine,exceptions,18
wdf_engine,hold_slack_ns,0.007094
wdf_engine,lane_cycles_per_sample,988.59
wdf_engine,max_delays_ns,10.952
wdf_engine,period_ns,0.952
wdf_engine,power_mw,100.069
wdf_engine,setup_slack_ns,0.065927
wdf_engine,synth_cells,81489
wdf_engine,timed_endpoints,103400
wdf_engine,wire_length_um,1.02379e+06
wdf_engine_eco1,bench_apb_register_wait_max,5
wdf_engine_eco1,bench_apb_reset_wait_max,7
wdf_engine_eco1,bench_apb_wait_max,6
wdf_engine_eco1,bench_cycles,63895
wdf_engine_eco1,bench_frame_backlog,0
wdf_engine_eco1,bench_frame_margin_cycles,281
wdf_engine_eco1,bench_ingress_stall_cycles,0
wdf_engine_eco1,bench_lanes,3
wdf_engine_eco1,bench_latency_cycles,972
wdf_engine_eco1,bench_sample_cycles,329.53
wdf_engine_eco1,bench_throughput_frame_margin_cycles,543
wdf_engine_eco1,bench_window_end_ns,119071
wdf_engine_eco1,bench_window_start_ns,58201
wdf_engine_eco1,cell_area_um2,15461.1
wdf_engine_eco1,core_area_um2,41044.9
wdf_engine_eco1,die_area_um2,42851.6
wdf_engine_eco1,excepted_endpoints,5538
wdf_engine_eco1,exceptions,18
wdf_engine_eco1,hold_slack_ns,0.007111
wdf_engine_eco1,lane_cycles_per_sample,988.59
wdf_engine_eco1,max_delays_ns,10.952
wdf_engine_eco1,period_ns,0.952
wdf_engine_eco1,power_mw,100.076
wdf_engine_eco1,setup_slack_ns,0.065928
wdf_engine_eco1,synth_cells,81228
wdf_engine_eco1,timed_endpoints,103404
wdf_engine_eco1,wire_length_um,1.03107e+06
wdf_engine_eco2,bench_apb_register_wait_max,5
wdf_engine_eco2,bench_apb_reset_wait_max,7
wdf_engine_eco2,bench_apb_wait_max,6
wdf_engine_eco2,bench_cycles,63895
wdf_engine_eco2,bench_frame_backlog,0
wdf_engine_eco2,bench_frame_margin_cycles,281
wdf_engine_eco2,bench_ingress_stall_cycles,0
wdf_engine_eco2,bench_lanes,3
wdf_engine_eco2,bench_latency_cycles,972
wdf_engine_eco2,bench_sample_cycles,329.53
wdf_engine_eco2,bench_throughput_frame_margin_cycles,543
wdf_engine_eco2,bench_window_end_ns,119071
wdf_engine_eco2,bench_window_start_ns,58201
wdf_engine_eco2,cell_area_um2,15461.5
wdf_engine_eco2,core_area_um2,41044.9
wdf_engine_eco2,die_area_um2,42851.6
wdf_engine_eco2,excepted_endpoints,264
wdf_engine_eco2,exceptions,18
wdf_engine_eco2,hold_slack_ns,0.007111
wdf_engine_eco2,lane_cycles_per_sample,988.59
wdf_engine_eco2,max_delays_ns,10.952
wdf_engine_eco2,period_ns,0.952
wdf_engine_eco2,power_mw,100.077
wdf_engine_eco2,setup_slack_ns,0.05398
wdf_engine_eco2,synth_cells,81022
wdf_engine_eco2,timed_endpoints,103403
wdf_engine_eco2,wire_length_um,1.0316e+06
