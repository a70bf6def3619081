name,figure,value
diadem_l1d,bench_load_latency_cycles,7
diadem_l1d,bench_loads_per_cycle,3.237
diadem_l1d,bench_peak_loads_per_cycle,4
diadem_l1d,cell_area_um2,3745.79
diadem_l1d,core_area_um2,115915
diadem_l1d,die_area_um2,117517
diadem_l1d,excepted_endpoints,130
diadem_l1d,exceptions,10
diadem_l1d,hold_slack_ns,0.012343
diadem_l1d,max_delays_ns,1.25
diadem_l1d,period_ns,1.25
diadem_l1d,power_mw,208.066
diadem_l1d,setup_slack_ns,0.050104
diadem_l1d,synth_cells,10370
diadem_l1d,timed_endpoints,31790
diadem_l1d,wire_length_um,1.19834e+06
diadem_l1d-final,bench_atomic_latency_cycles,7
diadem_l1d-final,bench_load_latency_cycles,7
diadem_l1d-final,bench_loads_per_cycle,3.237
diadem_l1d-final,bench_mixed_requests_per_cycle,3.007
diadem_l1d-final,bench_peak_atomics_per_cycle,4
diadem_l1d-final,bench_peak_loads_per_cycle,4
diadem_l1d-final,cell_area_um2,3693.01
diadem_l1d-final,core_area_um2,115915
diadem_l1d-final,die_area_um2,117517
diadem_l1d-final,excepted_endpoints,130
diadem_l1d-final,exceptions,11
diadem_l1d-final,hold_slack_ns,0.013329
diadem_l1d-final,max_delays_ns,1.25
diadem_l1d-final,period_ns,1.25
diadem_l1d-final,power_mw,209.903
diadem_l1d-final,setup_slack_ns,0.064856
diadem_l1d-final,synth_cells,10178
diadem_l1d-final,timed_endpoints,32334
diadem_l1d-final,wire_length_um,1.1199e+06
l1d_sched,bench_load_latency_cycles,7
l1d_sched,bench_loads_per_cycle,3.237
l1d_sched,bench_peak_loads_per_cycle,4
l1d_sched,cell_area_um2,4822.98
l1d_sched,core_area_um2,8700.41
l1d_sched,die_area_um2,9224.91
l1d_sched,excepted_endpoints,0
l1d_sched,exceptions,2
l1d_sched,hold_slack_ns,0.012264
l1d_sched,period_ns,1.25
l1d_sched,power_mw,9.74368
l1d_sched,setup_slack_ns,0.013304
l1d_sched,synth_cells,24401
l1d_sched,timed_endpoints,19582
l1d_sched,wire_length_um,454292
l1d_sched-final,bench_atomic_latency_cycles,7
l1d_sched-final,bench_load_latency_cycles,7
l1d_sched-final,bench_loads_per_cycle,3.237
l1d_sched-final,bench_mixed_requests_per_cycle,3.007
l1d_sched-final,bench_peak_atomics_per_cycle,4
l1d_sched-final,bench_peak_loads_per_cycle,4
l1d_sched-final,cell_area_um2,5537.89
l1d_sched-final,core_area_um2,8700.41
l1d_sched-final,die_area_um2,9224.91
l1d_sched-final,excepted_endpoints,0
l1d_sched-final,exceptions,2
l1d_sched-final,hold_slack_ns,0.010127
l1d_sched-final,period_ns,1.25
l1d_sched-final,power_mw,9.55944
l1d_sched-final,setup_slack_ns,0.017446
l1d_sched-final,synth_cells,29262
l1d_sched-final,timed_endpoints,22768
l1d_sched-final,wire_length_um,483204
l1d_slice,bench_load_latency_cycles,7
l1d_slice,bench_loads_per_cycle,3.237
l1d_slice,bench_peak_loads_per_cycle,4
l1d_slice,cell_area_um2,4271.44
l1d_slice,core_area_um2,19118.7
l1d_slice,die_area_um2,19445.6
l1d_slice,excepted_endpoints,0
l1d_slice,exceptions,2
l1d_slice,hold_slack_ns,0.021161
l1d_slice,period_ns,1.25
l1d_slice,power_mw,46.6299
l1d_slice,setup_slack_ns,0.036215
l1d_slice,synth_cells,18942
l1d_slice,timed_endpoints,28998
l1d_slice,wire_length_um,347800
l1d_slice-final,bench_atomic_latency_cycles,7
l1d_slice-final,bench_load_latency_cycles,7
l1d_slice-final,bench_loads_per_cycle,3.237
l1d_slice-final,bench_mixed_requests_per_cycle,3.007
l1d_slice-final,bench_peak_atomics_per_cycle,4
l1d_slice-final,bench_peak_loads_per_cycle,4
l1d_slice-final,cell_area_um2,4500.54
l1d_slice-final,core_area_um2,19118.7
l1d_slice-final,die_area_um2,19445.6
l1d_slice-final,excepted_endpoints,0
l1d_slice-final,exceptions,2
l1d_slice-final,hold_slack_ns,0.021181
l1d_slice-final,period_ns,1.25
l1d_slice-final,power_mw,47.1294
l1d_slice-final,setup_slack_ns,0.010857
l1d_slice-final,synth_cells,19857
l1d_slice-final,timed_endpoints,29054
l1d_slice-final,wire_length_um,373290
