name,figure,value
prp_corr,bench_pass_cycles,2078
prp_corr,cell_area_um2,297569
prp_corr,core_area_um2,1.0466e+06
prp_corr,die_area_um2,1.0646e+06
prp_corr,excepted_endpoints,6
prp_corr,exceptions,8
prp_corr,hold_slack_ns,0.037895
prp_corr,max_delays_ns,1.5
prp_corr,period_ns,8.333
prp_corr,power_mw,21.8373
prp_corr,setup_slack_ns,0.123674
prp_corr,synth_cells,17570
prp_corr,timed_endpoints,6958
prp_corr,wire_length_um,719369
