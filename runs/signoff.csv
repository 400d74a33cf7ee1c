name,figure,value
posadas_a,aspect,2.20001
posadas_a,bench_hits_per_kcycle,625.4
posadas_a,bench_workload_end_ns,101006
posadas_a,bench_workload_start_ns,45443.2
posadas_a,cell_area_um2,1.0101e+06
posadas_a,core_area_um2,4.6878e+06
posadas_a,die_area_um2,4.73177e+06
posadas_a,excepted_endpoints,6196
posadas_a,exceptions,14
posadas_a,hold_slack_ns,0.031042
posadas_a,max_delays_ns,9
posadas_a,period_ns,9.259
posadas_a,power_mw,169.453
posadas_a,setup_slack_ns,-1.76603
posadas_a,synth_cells,97458
posadas_a,timed_endpoints,57207
posadas_a,wire_length_um,5.55722e+06
posadas_b,aspect,2.08991
posadas_b,bench_hits_per_kcycle,625.4
posadas_b,bench_workload_end_ns,101006
posadas_b,bench_workload_start_ns,45443.2
posadas_b,cell_area_um2,1.02536e+06
posadas_b,core_area_um2,4.4524e+06
posadas_b,die_area_um2,4.49498e+06
posadas_b,excepted_endpoints,6196
posadas_b,exceptions,14
posadas_b,hold_slack_ns,0.058909
posadas_b,max_delays_ns,9
posadas_b,period_ns,9.259
posadas_b,power_mw,174.107
posadas_b,setup_slack_ns,-1.30312
posadas_b,synth_cells,108090
posadas_b,timed_endpoints,57207
posadas_b,wire_length_um,5.74791e+06
