name,figure,value
pdec,bench_fetch_latency_cycles,6
pdec,bench_fetch_windows_per_cycle,1
pdec,bench_fill_latency_cycles,8
pdec,bench_redirect_latency_cycles,3
pdec,bench_scan_cycles_per_line,2
pdec,bench_scan_window_bytes,32
pdec,cell_area_um2,8667.37
pdec,core_area_um2,34513.2
pdec,die_area_um2,35386.4
pdec,excepted_endpoints,376
pdec,exceptions,8
pdec,hold_slack_ns,0.019611
pdec,max_delays_ns,1
pdec,period_ns,1
pdec,power_mw,44.3972
pdec,scan_cycles_per_window,1
pdec,setup_slack_ns,0.071944
pdec,synth_cells,47434
pdec,timed_endpoints,41938
pdec,wire_length_um,651143
pdec_1100mhz,bench_fetch_latency_cycles,6
pdec_1100mhz,bench_fetch_windows_per_cycle,1
pdec_1100mhz,bench_fill_latency_cycles,8
pdec_1100mhz,bench_redirect_latency_cycles,3
pdec_1100mhz,bench_scan_cycles_per_line,2
pdec_1100mhz,bench_scan_window_bytes,32
pdec_1100mhz,cell_area_um2,8667.37
pdec_1100mhz,core_area_um2,34513.2
pdec_1100mhz,die_area_um2,35386.4
pdec_1100mhz,excepted_endpoints,376
pdec_1100mhz,exceptions,8
pdec_1100mhz,hold_slack_ns,0.019611
pdec_1100mhz,max_delays_ns,1
pdec_1100mhz,period_ns,0.909
pdec_1100mhz,power_mw,48.6873
pdec_1100mhz,scan_cycles_per_window,1
pdec_1100mhz,setup_slack_ns,0.017311
pdec_1100mhz,synth_cells,47434
pdec_1100mhz,timed_endpoints,41938
pdec_1100mhz,wire_length_um,651143
