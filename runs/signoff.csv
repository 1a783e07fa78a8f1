name,figure,value
lzs_copy,cell_area_um2,100220
lzs_copy,core_area_um2,153600
lzs_copy,die_area_um2,160400
lzs_copy,excepted_endpoints,0
lzs_copy,exceptions,2
lzs_copy,hold_slack_ns,0.051479
lzs_copy,period_ns,8.68
lzs_copy,power_mw,6.20575
lzs_copy,setup_slack_ns,0.151777
lzs_copy,synth_cells,4907
lzs_copy,timed_endpoints,3624
lzs_copy,wire_length_um,255227
sweetgale,bench_egress_busy_pct,98.21
sweetgale,bench_idle_end_ns,2.38337e+06
sweetgale,bench_idle_start_ns,2.37837e+06
sweetgale,bench_load_end_ns,2.37235e+06
sweetgale,bench_load_start_ns,1.31035e+06
sweetgale,bench_miss_bus_cycles,4096
sweetgale,bench_miss_pct,25
sweetgale,bench_rate_egress_cycles,3620
sweetgale,bench_rate_latency_cycles,3664.1
sweetgale,bench_rate_release_cycles,1865.1
sweetgale,bench_rate_window_load_cycles,13.2
sweetgale,cell_area_um2,629550
sweetgale,core_area_um2,5.32406e+06
sweetgale,die_area_um2,9.256e+06
sweetgale,excepted_endpoints,1124
sweetgale,exceptions,22
sweetgale,hold_slack_ns,0.037034
sweetgale,max_delays_ns,8.68
sweetgale,period_ns,8.68
sweetgale,power_mw,78.303
sweetgale,setup_slack_ns,0.239091
sweetgale,synth_cells,21367
sweetgale,timed_endpoints,14079
sweetgale,wire_length_um,4.10862e+06
sweetgale_eco1,bench_egress_busy_pct,98.21
sweetgale_eco1,bench_idle_end_ns,2.38337e+06
sweetgale_eco1,bench_idle_start_ns,2.37837e+06
sweetgale_eco1,bench_load_end_ns,2.37235e+06
sweetgale_eco1,bench_load_start_ns,1.31035e+06
sweetgale_eco1,bench_miss_bus_cycles,4096
sweetgale_eco1,bench_miss_pct,25
sweetgale_eco1,bench_rate_egress_cycles,3620
sweetgale_eco1,bench_rate_latency_cycles,3664.1
sweetgale_eco1,bench_rate_release_cycles,1865.1
sweetgale_eco1,bench_rate_window_load_cycles,13.2
sweetgale_eco1,cell_area_um2,629550
sweetgale_eco1,core_area_um2,5.32406e+06
sweetgale_eco1,die_area_um2,9.256e+06
sweetgale_eco1,excepted_endpoints,1124
sweetgale_eco1,exceptions,22
sweetgale_eco1,hold_slack_ns,0.037034
sweetgale_eco1,max_delays_ns,8.68
sweetgale_eco1,period_ns,8.68
sweetgale_eco1,power_mw,94.638
sweetgale_eco1,setup_slack_ns,0.239091
sweetgale_eco1,synth_cells,21367
sweetgale_eco1,timed_endpoints,14079
sweetgale_eco1,wire_length_um,4.10862e+06
