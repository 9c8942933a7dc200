name,figure,value
pdec,bench_fetch_latency_cycles,6
pdec,bench_fetch_windows_per_cycle,1
pdec,bench_fill_latency_cycles,8
pdec,bench_redirect_latency_cycles,3
pdec,bench_scan_cycles_per_line,2
pdec,bench_scan_window_bytes,32
pdec,cell_area_um2,8791.74
pdec,core_area_um2,34513.2
pdec,die_area_um2,35386.4
pdec,excepted_endpoints,372
pdec,exceptions,8
pdec,hold_slack_ns,0.021463
pdec,max_delays_ns,1
pdec,period_ns,1
pdec,power_mw,44.2399
pdec,scan_cycles_per_window,1
pdec,setup_slack_ns,0.009892
pdec,synth_cells,47868
pdec,timed_endpoints,41926
pdec,wire_length_um,663056
