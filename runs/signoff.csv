name,figure,value
cac,bench_cycles,42528
cac,bench_latency_cycles,19
cac,bench_pixels_per_clock,1
cac,bench_workload_end_ns,362322
cac,bench_workload_start_ns,1264
cac,cell_area_um2,605344
cac,core_area_um2,2.23983e+06
cac,die_area_um2,2.30707e+06
cac,excepted_endpoints,9916
cac,exceptions,12
cac,hold_slack_ns,0.059728
cac,max_delays_ns,8.5
cac,period_ns,8.51
cac,power_mw,42.3694
cac,setup_slack_ns,0.205168
cac,synth_cells,27205
cac,timed_endpoints,30108
cac,wire_length_um,2.58541e+06
