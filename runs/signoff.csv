name,figure,value
posadas_b,bench_hits_per_kcycle,645.1
posadas_b,bench_workload_end_ns,101006
posadas_b,bench_workload_start_ns,45443.2
posadas_b,cell_area_um2,960168
posadas_b,core_area_um2,4.58624e+06
posadas_b,die_area_um2,4.62955e+06
posadas_b,excepted_endpoints,5404
posadas_b,exceptions,14
posadas_b,hold_slack_ns,0.09126
posadas_b,max_delays_ns,9
posadas_b,period_ns,9.259
posadas_b,power_mw,172.677
posadas_b,setup_slack_ns,-2.9529
posadas_b,synth_cells,91109
posadas_b,timed_endpoints,52538
posadas_b,wire_length_um,7.14027e+06
