name,figure,value
dnr,bench_rf_stall_cycles,0
dnr,bench_throughput_pct,100.65
dnr,bench_window_latency_cycles,44
dnr,cell_area_um2,24230.9
dnr,core_area_um2,52346.8
dnr,die_area_um2,59880.1
dnr,excepted_endpoints,0
dnr,exceptions,2
dnr,hold_slack_ns,0.011999
dnr,period_ns,0.7092
dnr,power_mw,228.254
dnr,setup_slack_ns,0.064704
dnr,synth_cells,114812
dnr,timed_endpoints,136622
dnr,wire_length_um,1.17171e+06
dnr3,bench_output_samples_per_kcycle,1510.6
dnr3,bench_rf_stall_cycles,0
dnr3,bench_throughput_pct,100.71
dnr3,bench_window_latency_cycles,44
dnr3,cell_area_um2,18508
dnr3,core_area_um2,60717.2
dnr3,die_area_um2,68821.7
dnr3,excepted_endpoints,15
dnr3,exceptions,3
dnr3,hold_slack_ns,0.008513
dnr3,period_ns,0.7092
dnr3,power_mw,258.937
dnr3,setup_slack_ns,0.017821
dnr3,synth_cells,74271
dnr3,timed_endpoints,108491
dnr3,wire_length_um,1.15443e+06
dnr_1500,bench_rf_stall_cycles,0
dnr_1500,bench_throughput_pct,100.65
dnr_1500,bench_window_latency_cycles,44
dnr_1500,cell_area_um2,24230.9
dnr_1500,core_area_um2,52346.8
dnr_1500,die_area_um2,59880.1
dnr_1500,excepted_endpoints,0
dnr_1500,exceptions,2
dnr_1500,hold_slack_ns,0.011999
dnr_1500,period_ns,0.6666
dnr_1500,power_mw,240.365
dnr_1500,setup_slack_ns,0.022104
dnr_1500,synth_cells,114812
dnr_1500,timed_endpoints,136622
dnr_1500,wire_length_um,1.17171e+06
dnr_eco1,bench_rf_stall_cycles,0
dnr_eco1,bench_throughput_pct,100.65
dnr_eco1,bench_window_latency_cycles,44
dnr_eco1,cell_area_um2,24356.9
dnr_eco1,core_area_um2,52346.8
dnr_eco1,die_area_um2,59880.1
dnr_eco1,excepted_endpoints,0
dnr_eco1,exceptions,2
dnr_eco1,hold_slack_ns,0.011999
dnr_eco1,period_ns,0.7092
dnr_eco1,power_mw,228.517
dnr_eco1,setup_slack_ns,0.064102
dnr_eco1,synth_cells,115317
dnr_eco1,timed_endpoints,137292
dnr_eco1,wire_length_um,1.18468e+06
dnr_eco1_1500,bench_rf_stall_cycles,0
dnr_eco1_1500,bench_throughput_pct,100.65
dnr_eco1_1500,bench_window_latency_cycles,44
dnr_eco1_1500,cell_area_um2,24356.9
dnr_eco1_1500,core_area_um2,52346.8
dnr_eco1_1500,die_area_um2,59880.1
dnr_eco1_1500,excepted_endpoints,0
dnr_eco1_1500,exceptions,2
dnr_eco1_1500,hold_slack_ns,0.011999
dnr_eco1_1500,period_ns,0.6666
dnr_eco1_1500,power_mw,240.646
dnr_eco1_1500,setup_slack_ns,0.021502
dnr_eco1_1500,synth_cells,115317
dnr_eco1_1500,timed_endpoints,137292
dnr_eco1_1500,wire_length_um,1.18468e+06
dnr_lane,bench_output_samples_per_kcycle,1510.6
dnr_lane,bench_rf_stall_cycles,0
dnr_lane,bench_throughput_pct,100.71
dnr_lane,bench_window_latency_cycles,44
dnr_lane,cell_area_um2,4317.17
dnr_lane,core_area_um2,6662.48
dnr_lane,die_area_um2,7138.37
dnr_lane,excepted_endpoints,0
dnr_lane,exceptions,2
dnr_lane,hold_slack_ns,0.011307
dnr_lane,period_ns,0.7092
dnr_lane,power_mw,20.0204
dnr_lane,setup_slack_ns,0.041568
dnr_lane,synth_cells,24149
dnr_lane,timed_endpoints,20322
dnr_lane,wire_length_um,93219.4
