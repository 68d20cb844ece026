name,figure,value
onager_dte,bench_packed_bytes_per_cycle,32
onager_dte,bench_shift_end_ns,1601.46
onager_dte,bench_shift_start_ns,96.463
onager_dte,bench_workload_end_ns,2935.06
onager_dte,bench_workload_start_ns,208.014
onager_dte,cell_area_um2,10747.3
onager_dte,core_area_um2,43704.4
onager_dte,die_area_um2,45638.3
onager_dte,excepted_endpoints,10543
onager_dte,exceptions,19
onager_dte,hold_slack_ns,0.006769
onager_dte,max_delays_ns,0.888
onager_dte,period_ns,0.888
onager_dte,power_mw,92.0681
onager_dte,setup_slack_ns,0.010409
onager_dte,synth_cells,47967
onager_dte,timed_endpoints,56058
onager_dte,wire_length_um,626575
