name,figure,value
cac,bench_cycles,42528
cac,bench_latency_cycles,19
cac,bench_pixels_per_clock,1
cac,bench_workload_end_ns,362322
cac,bench_workload_start_ns,1264
cac,cell_area_um2,604411
cac,core_area_um2,2.23983e+06
cac,die_area_um2,2.30707e+06
cac,excepted_endpoints,9892
cac,exceptions,12
cac,hold_slack_ns,0.077862
cac,max_delays_ns,8.5
cac,period_ns,8.51
cac,power_mw,41.3271
cac,setup_slack_ns,0.906888
cac,synth_cells,27231
cac,timed_endpoints,30086
cac,wire_length_um,2.37373e+06
cac_final,bench_cycles,42547
cac_final,bench_latency_cycles,19
cac_final,bench_pixels_per_clock,1
cac_final,bench_workload_end_ns,362483
cac_final,bench_workload_start_ns,1425
cac_final,cell_area_um2,632721
cac_final,core_area_um2,2.23983e+06
cac_final,die_area_um2,2.30707e+06
cac_final,excepted_endpoints,10534
cac_final,exceptions,12
cac_final,hold_slack_ns,0.071926
cac_final,logic_growth,1.07949
cac_final,max_delays_ns,8.5
cac_final,period_ns,8.51
cac_final,power_mw,43.457
cac_final,setup_slack_ns,0.687672
cac_final,synth_cells,29477
cac_final,timed_endpoints,31728
cac_final,wire_length_um,2.45851e+06
cac_final_mbist,bench_cycles,42547
cac_final_mbist,bench_latency_cycles,19
cac_final_mbist,bench_pixels_per_clock,1
cac_final_mbist,bench_power_end_ns,363828
cac_final_mbist,bench_power_start_ns,0
cac_final_mbist,bench_workload_end_ns,362483
cac_final_mbist,bench_workload_start_ns,1425
cac_final_mbist,cell_area_um2,671898
cac_final_mbist,core_area_um2,2.23983e+06
cac_final_mbist,die_area_um2,2.30707e+06
cac_final_mbist,excepted_endpoints,11284
cac_final_mbist,exceptions,12
cac_final_mbist,hold_slack_ns,0.092834
cac_final_mbist,logic_growth,1.05977
cac_final_mbist,max_delays_ns,8.5
cac_final_mbist,period_ns,8.51
cac_final_mbist,power_mw,43.5834
cac_final_mbist,setup_slack_ns,0.103901
cac_final_mbist,synth_cells,31185
cac_final_mbist,timed_endpoints,33144
cac_final_mbist,wire_length_um,2.51111e+06
cac_final_mbist_141,bench_cycles,42570
cac_final_mbist_141,bench_latency_cycles,19
cac_final_mbist_141,bench_pixels_per_clock,1
cac_final_mbist_141,bench_power_end_ns,303509
cac_final_mbist_141,bench_power_start_ns,0
cac_final_mbist_141,bench_workload_end_ns,302211
cac_final_mbist_141,bench_workload_start_ns,1400
cac_final_mbist_141,cell_area_um2,697874
cac_final_mbist_141,core_area_um2,2.23983e+06
cac_final_mbist_141,die_area_um2,2.30707e+06
cac_final_mbist_141,excepted_endpoints,11372
cac_final_mbist_141,exceptions,12
cac_final_mbist_141,hold_slack_ns,0.061023
cac_final_mbist_141,logic_growth,1.01377
cac_final_mbist_141,max_delays_ns,7
cac_final_mbist_141,period_ns,7.09
cac_final_mbist_141,power_mw,56.9346
cac_final_mbist_141,setup_slack_ns,0.13604
cac_final_mbist_141,synth_cells,31710
cac_final_mbist_141,timed_endpoints,33408
cac_final_mbist_141,wire_length_um,2.75072e+06
cac_mbist,bench_cycles,42528
cac_mbist,bench_latency_cycles,19
cac_mbist,bench_pixels_per_clock,1
cac_mbist,bench_power_end_ns,363666
cac_mbist,bench_power_start_ns,0
cac_mbist,bench_workload_end_ns,362322
cac_mbist,bench_workload_start_ns,1264
cac_mbist,cell_area_um2,646964
cac_mbist,core_area_um2,2.23983e+06
cac_mbist,die_area_um2,2.30707e+06
cac_mbist,excepted_endpoints,10642
cac_mbist,exceptions,12
cac_mbist,hold_slack_ns,0.065045
cac_mbist,logic_growth,1.06363
cac_mbist,max_delays_ns,8.5
cac_mbist,period_ns,8.51
cac_mbist,power_mw,43.4499
cac_mbist,setup_slack_ns,0.805405
cac_mbist,synth_cells,28949
cac_mbist,timed_endpoints,31502
cac_mbist,wire_length_um,2.54116e+06
