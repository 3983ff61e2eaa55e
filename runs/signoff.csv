name,figure,value
cac,bench_cycles,42528
cac,bench_latency_cycles,19
cac,bench_pixels_per_clock,1
cac,bench_workload_end_ns,362322
cac,bench_workload_start_ns,1264
cac,cell_area_um2,607982
cac,core_area_um2,2.23983e+06
cac,die_area_um2,2.30707e+06
cac,excepted_endpoints,9916
cac,exceptions,12
cac,hold_slack_ns,0.082066
cac,max_delays_ns,8.5
cac,period_ns,8.51
cac,power_mw,42.4574
cac,setup_slack_ns,0.881526
cac,synth_cells,27205
cac,timed_endpoints,30108
cac,wire_length_um,2.4067e+06
cac_final,bench_cycles,42547
cac_final,bench_latency_cycles,19
cac_final,bench_pixels_per_clock,1
cac_final,bench_workload_end_ns,362483
cac_final,bench_workload_start_ns,1425
cac_final,cell_area_um2,636386
cac_final,core_area_um2,2.23983e+06
cac_final,die_area_um2,2.30707e+06
cac_final,excepted_endpoints,10558
cac_final,exceptions,12
cac_final,hold_slack_ns,0.085643
cac_final,logic_growth,1.08002
cac_final,max_delays_ns,8.5
cac_final,period_ns,8.51
cac_final,power_mw,44.2799
cac_final,setup_slack_ns,0.99465
cac_final,synth_cells,29466
cac_final,timed_endpoints,31750
cac_final,wire_length_um,2.48174e+06
cac_final_mbist,bench_cycles,42547
cac_final_mbist,bench_latency_cycles,19
cac_final_mbist,bench_pixels_per_clock,1
cac_final_mbist,bench_power_end_ns,363828
cac_final_mbist,bench_power_start_ns,0
cac_final_mbist,bench_workload_end_ns,362483
cac_final_mbist,bench_workload_start_ns,1425
cac_final_mbist,cell_area_um2,666856
cac_final_mbist,core_area_um2,2.23983e+06
cac_final_mbist,die_area_um2,2.30707e+06
cac_final_mbist,excepted_endpoints,11308
cac_final_mbist,exceptions,12
cac_final_mbist,hold_slack_ns,0.08228
cac_final_mbist,logic_growth,1.06043
cac_final_mbist,max_delays_ns,8.5
cac_final_mbist,period_ns,8.51
cac_final_mbist,power_mw,44.4275
cac_final_mbist,setup_slack_ns,0.171172
cac_final_mbist,synth_cells,31207
cac_final_mbist,timed_endpoints,33166
cac_final_mbist,wire_length_um,2.5796e+06
cac_final_mbist_141,bench_cycles,42570
cac_final_mbist_141,bench_latency_cycles,19
cac_final_mbist_141,bench_pixels_per_clock,1
cac_final_mbist_141,bench_power_end_ns,303509
cac_final_mbist_141,bench_power_start_ns,0
cac_final_mbist_141,bench_workload_end_ns,302211
cac_final_mbist_141,bench_workload_start_ns,1400
cac_final_mbist_141,cell_area_um2,698109
cac_final_mbist_141,core_area_um2,2.23983e+06
cac_final_mbist_141,die_area_um2,2.30707e+06
cac_final_mbist_141,excepted_endpoints,11396
cac_final_mbist_141,exceptions,12
cac_final_mbist_141,hold_slack_ns,0.030164
cac_final_mbist_141,logic_growth,1.01769
cac_final_mbist_141,max_delays_ns,7
cac_final_mbist_141,period_ns,7.09
cac_final_mbist_141,power_mw,58.1086
cac_final_mbist_141,setup_slack_ns,0.357908
cac_final_mbist_141,synth_cells,31803
cac_final_mbist_141,timed_endpoints,33430
cac_final_mbist_141,wire_length_um,2.90203e+06
cac_mbist,bench_cycles,42528
cac_mbist,bench_latency_cycles,19
cac_mbist,bench_pixels_per_clock,1
cac_mbist,bench_power_end_ns,363666
cac_mbist,bench_power_start_ns,0
cac_mbist,bench_workload_end_ns,362322
cac_mbist,bench_workload_start_ns,1264
cac_mbist,cell_area_um2,639162
cac_mbist,core_area_um2,2.23983e+06
cac_mbist,die_area_um2,2.30707e+06
cac_mbist,excepted_endpoints,10666
cac_mbist,exceptions,12
cac_mbist,hold_slack_ns,0.084161
cac_mbist,logic_growth,1.06283
cac_mbist,max_delays_ns,8.5
cac_mbist,period_ns,8.51
cac_mbist,power_mw,43.5564
cac_mbist,setup_slack_ns,1.08505
cac_mbist,synth_cells,28907
cac_mbist,timed_endpoints,31524
cac_mbist,wire_length_um,2.58259e+06
