name,figure,value
wdf_engine,bench_cycles,62840
wdf_engine,bench_frame_backlog,0
wdf_engine,bench_frame_margin_cycles,456
wdf_engine,bench_ingress_stall_cycles,0
wdf_engine,bench_lanes,3
wdf_engine,bench_latency_cycles,957
wdf_engine,bench_sample_cycles,324.09
wdf_engine,bench_window_end_ns,118071
wdf_engine,bench_window_start_ns,58201
wdf_engine,cell_area_um2,15500.1
wdf_engine,core_area_um2,41044.9
wdf_engine,die_area_um2,42851.6
wdf_engine,excepted_endpoints,5536
wdf_engine,exceptions,18
wdf_engine,hold_slack_ns,0.007159
wdf_engine,lane_cycles_per_sample,972.27
wdf_engine,max_delays_ns,10.952
wdf_engine,period_ns,0.952
wdf_engine,power_mw,99.9167
wdf_engine,setup_slack_ns,0.051353
wdf_engine,synth_cells,81333
wdf_engine,timed_endpoints,103400
wdf_engine,wire_length_um,1.03814e+06
