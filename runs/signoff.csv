name,figure,value
posadas_a,bench_hits_per_kcycle,645.1
posadas_a,bench_workload_end_ns,101006
posadas_a,bench_workload_start_ns,45443.2
posadas_a,cell_area_um2,958089
posadas_a,core_area_um2,4.82855e+06
posadas_a,die_area_um2,4.87321e+06
posadas_a,excepted_endpoints,5408
posadas_a,exceptions,14
posadas_a,hold_slack_ns,0.059897
posadas_a,max_delays_ns,9
posadas_a,period_ns,9.259
posadas_a,power_mw,172.246
posadas_a,setup_slack_ns,-1.64904
posadas_a,synth_cells,95936
posadas_a,timed_endpoints,52550
posadas_a,wire_length_um,6.2114e+06
posadas_b,bench_hits_per_kcycle,645.1
posadas_b,bench_workload_end_ns,101006
posadas_b,bench_workload_start_ns,45443.2
posadas_b,cell_area_um2,1.05141e+06
posadas_b,core_area_um2,4.58624e+06
posadas_b,die_area_um2,4.62955e+06
posadas_b,excepted_endpoints,5408
posadas_b,exceptions,14
posadas_b,hold_slack_ns,0.065605
posadas_b,max_delays_ns,9
posadas_b,period_ns,9.259
posadas_b,power_mw,179.087
posadas_b,setup_slack_ns,-1.92661
posadas_b,synth_cells,102586
posadas_b,timed_endpoints,52550
posadas_b,wire_length_um,6.5795e+06
