name,figure,value
onager_dte,bench_packed_bytes_per_cycle,32
onager_dte,bench_shift_end_ns,1601.46
onager_dte,bench_shift_start_ns,96.463
onager_dte,bench_workload_end_ns,2935.06
onager_dte,bench_workload_start_ns,208.014
onager_dte,cell_area_um2,11254
onager_dte,core_area_um2,44433.9
onager_dte,die_area_um2,46384.3
onager_dte,excepted_endpoints,10472
onager_dte,exceptions,18
onager_dte,hold_slack_ns,0.005712
onager_dte,max_delays_ns,0.888
onager_dte,period_ns,0.888
onager_dte,power_mw,96.3138
onager_dte,setup_slack_ns,0.029082
onager_dte,synth_cells,47817
onager_dte,timed_endpoints,55692
onager_dte,wire_length_um,626173
