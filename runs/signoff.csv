name,figure,value
rich_pid,bench_full_load_end_ns,1.20692e+06
rich_pid,bench_full_load_start_ns,1.18046e+06
rich_pid,bench_idle_end_ns,1.21212e+06
rich_pid,bench_idle_start_ns,1.19112e+06
rich_pid,bench_latency_cycles,145
rich_pid,bench_track_interval_cycles,64
rich_pid,bench_workload_end_ns,1.22862e+06
rich_pid,bench_workload_start_ns,1.16926e+06
rich_pid,cell_area_um2,858517
rich_pid,core_area_um2,7.59575e+06
rich_pid,die_area_um2,7.71748e+06
rich_pid,excepted_endpoints,5194
rich_pid,exceptions,16
rich_pid,hold_slack_ns,0.085752
rich_pid,max_delays_ns,10
rich_pid,period_ns,13.333
rich_pid,power_mw,179.095
rich_pid,setup_slack_ns,0.070473
rich_pid,synth_cells,103201
rich_pid,timed_endpoints,44952
rich_pid,wire_length_um,6.71347e+06
