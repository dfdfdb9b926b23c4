name,figure,value
wdf_engine,bench_cycles,63360
wdf_engine,bench_frame_backlog,0
wdf_engine,bench_frame_margin_cycles,376
wdf_engine,bench_ingress_stall_cycles,0
wdf_engine,bench_lanes,3
wdf_engine,bench_latency_cycles,957
wdf_engine,bench_sample_cycles,326.81
wdf_engine,bench_window_end_ns,118571
wdf_engine,bench_window_start_ns,58201
wdf_engine,cell_area_um2,15604.6
wdf_engine,core_area_um2,41044.9
wdf_engine,die_area_um2,42851.6
wdf_engine,excepted_endpoints,5530
wdf_engine,exceptions,18
wdf_engine,hold_slack_ns,0.007703
wdf_engine,lane_cycles_per_sample,980.43
wdf_engine,max_delays_ns,10.952
wdf_engine,period_ns,0.952
wdf_engine,power_mw,101.574
wdf_engine,setup_slack_ns,0.058991
wdf_engine,synth_cells,82270
wdf_engine,timed_endpoints,103376
wdf_engine,wire_length_um,1.03291e+06
