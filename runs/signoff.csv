name,figure,value
dcc,bench_bursts_per_kcycle,355
dcc,bench_idle_end_ns,10925
dcc,bench_idle_start_ns,925
dcc,bench_workload_end_ns,10725
dcc,bench_workload_start_ns,725
dcc,cell_area_um2,7933.14
dcc,core_area_um2,34670.8
dcc,die_area_um2,36633.4
dcc,excepted_endpoints,9554
dcc,exceptions,35
dcc,hold_slack_ns,0.010722
dcc,max_delays_ns,2.1389
dcc,period_ns,0.8889
dcc,power_mw,76.7921
dcc,setup_slack_ns,0.046875
dcc,synth_cells,43106
dcc,timed_endpoints,48988
dcc,wire_length_um,439043
dcc_1250,bench_bursts_per_kcycle,319
dcc_1250,bench_idle_end_ns,10925
dcc_1250,bench_idle_start_ns,925
dcc_1250,bench_workload_end_ns,10725
dcc_1250,bench_workload_start_ns,725
dcc_1250,cell_area_um2,7925.83
dcc_1250,core_area_um2,34670.8
dcc_1250,die_area_um2,36633.4
dcc_1250,excepted_endpoints,9554
dcc_1250,exceptions,35
dcc_1250,hold_slack_ns,0.011879
dcc_1250,max_delays_ns,2.05
dcc_1250,period_ns,0.8
dcc_1250,power_mw,81.7174
dcc_1250,setup_slack_ns,0.038509
dcc_1250,synth_cells,41706
dcc_1250,timed_endpoints,48988
dcc_1250,wire_length_um,425570
dcc_eco1,bench_bursts_per_kcycle,355
dcc_eco1,bench_idle_end_ns,10925
dcc_eco1,bench_idle_start_ns,925
dcc_eco1,bench_workload_end_ns,10725
dcc_eco1,bench_workload_start_ns,725
dcc_eco1,cell_area_um2,7934.54
dcc_eco1,core_area_um2,34670.8
dcc_eco1,die_area_um2,36633.4
dcc_eco1,excepted_endpoints,9554
dcc_eco1,exceptions,35
dcc_eco1,hold_slack_ns,0.010722
dcc_eco1,max_delays_ns,2.1389
dcc_eco1,period_ns,0.8889
dcc_eco1,power_mw,76.7923
dcc_eco1,setup_slack_ns,0.046889
dcc_eco1,synth_cells,41379
dcc_eco1,timed_endpoints,48988
dcc_eco1,wire_length_um,439182
dcc_eco2,bench_bursts_per_kcycle,355
dcc_eco2,bench_idle_end_ns,10925
dcc_eco2,bench_idle_start_ns,925
dcc_eco2,bench_workload_end_ns,10725
dcc_eco2,bench_workload_start_ns,725
dcc_eco2,cell_area_um2,7274.88
dcc_eco2,core_area_um2,34670.8
dcc_eco2,die_area_um2,36633.4
dcc_eco2,excepted_endpoints,9556
dcc_eco2,exceptions,37
dcc_eco2,hold_slack_ns,0.011317
dcc_eco2,max_delays_ns,2.1389
dcc_eco2,period_ns,0.8889
dcc_eco2,power_mw,68.4587
dcc_eco2,setup_slack_ns,0.038937
dcc_eco2,synth_cells,33087
dcc_eco2,timed_endpoints,51534
dcc_eco2,wire_length_um,382383
dcc_eco3,bench_bursts_per_kcycle,355
dcc_eco3,bench_idle_end_ns,10925
dcc_eco3,bench_idle_start_ns,925
dcc_eco3,bench_workload_end_ns,10725
dcc_eco3,bench_workload_start_ns,725
dcc_eco3,cell_area_um2,7991.56
dcc_eco3,core_area_um2,34670.8
dcc_eco3,die_area_um2,36633.4
dcc_eco3,excepted_endpoints,9574
dcc_eco3,exceptions,35
dcc_eco3,hold_slack_ns,0.003928
dcc_eco3,max_delays_ns,2.1389
dcc_eco3,period_ns,0.8889
dcc_eco3,power_mw,69.1232
dcc_eco3,setup_slack_ns,0.047463
dcc_eco3,synth_cells,35214
dcc_eco3,timed_endpoints,57356
dcc_eco3,wire_length_um,420310
dcc_lp,bench_bursts_per_kcycle,355
dcc_lp,bench_idle_end_ns,10925
dcc_lp,bench_idle_start_ns,925
dcc_lp,bench_workload_end_ns,10725
dcc_lp,bench_workload_start_ns,725
dcc_lp,cell_area_um2,7430.65
dcc_lp,core_area_um2,34670.8
dcc_lp,die_area_um2,36633.4
dcc_lp,excepted_endpoints,9554
dcc_lp,exceptions,35
dcc_lp,hold_slack_ns,0.010558
dcc_lp,max_delays_ns,2.1389
dcc_lp,period_ns,0.8889
dcc_lp,power_mw,68.813
dcc_lp,setup_slack_ns,0.031467
dcc_lp,synth_cells,32520
dcc_lp,timed_endpoints,51532
dcc_lp,wire_length_um,389260
dcc_spare,bench_bursts_per_kcycle,355
dcc_spare,bench_idle_end_ns,10925
dcc_spare,bench_idle_start_ns,925
dcc_spare,bench_workload_end_ns,10725
dcc_spare,bench_workload_start_ns,725
dcc_spare,cell_area_um2,7274.88
dcc_spare,core_area_um2,34670.8
dcc_spare,die_area_um2,36633.4
dcc_spare,excepted_endpoints,9554
dcc_spare,exceptions,35
dcc_spare,hold_slack_ns,0.011333
dcc_spare,max_delays_ns,2.1389
dcc_spare,period_ns,0.8889
dcc_spare,power_mw,68.4571
dcc_spare,setup_slack_ns,0.038951
dcc_spare,synth_cells,32520
dcc_spare,timed_endpoints,51532
dcc_spare,wire_length_um,382322
