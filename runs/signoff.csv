name,figure,value
prp,bench_idle_end_ns,115253
prp,bench_idle_start_ns,15253
prp,bench_occasion_cycles,51463
prp,bench_pass_cycles,2086
prp,bench_workload_end_ns,996503
prp,bench_workload_start_ns,85615
prp,cell_area_um2,437604
prp,core_area_um2,5.93064e+06
prp,die_area_um2,6.03888e+06
prp,excepted_endpoints,850
prp,exceptions,22
prp,hold_slack_ns,0.048579
prp,max_delays_ns,6.5
prp,period_ns,8.333
prp,power_mw,102.388
prp,setup_slack_ns,-0.17875
prp,synth_cells,16702
prp,timed_endpoints,18099
prp,wire_length_um,1.68085e+06
prp_corr,bench_pass_cycles,2078
prp_corr,cell_area_um2,294675
prp_corr,core_area_um2,1.0466e+06
prp_corr,die_area_um2,1.0646e+06
prp_corr,excepted_endpoints,6
prp_corr,exceptions,8
prp_corr,hold_slack_ns,0.064673
prp_corr,max_delays_ns,1.5
prp_corr,period_ns,8.333
prp_corr,power_mw,21.6153
prp_corr,setup_slack_ns,0.224793
prp_corr,synth_cells,17593
prp_corr,timed_endpoints,6946
prp_corr,wire_length_um,703507
