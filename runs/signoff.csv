name,figure,value
dnr,bench_rf_stall_cycles,0
dnr,bench_throughput_pct,100.65
dnr,bench_window_latency_cycles,44
dnr,cell_area_um2,24840.3
dnr,core_area_um2,52346.8
dnr,die_area_um2,59880.1
dnr,excepted_endpoints,0
dnr,exceptions,2
dnr,hold_slack_ns,0.009159
dnr,period_ns,0.7092
dnr,power_mw,228.369
dnr,setup_slack_ns,0.03498
dnr,synth_cells,113029
dnr,timed_endpoints,136622
dnr,wire_length_um,1.12617e+06
