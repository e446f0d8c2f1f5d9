name,figure,value
lke_bank,bench_cycles,3719
lke_bank,bench_deferred_wait_cycles,8
lke_bank,bench_first_response_cycles,9
lke_bank,bench_first_response_spread_cycles,0
lke_bank,bench_ops_per_cycle,3.22
lke_bank,bench_scoreboard_peak,28
lke_bank,cell_area_um2,1338.55
lke_bank,core_area_um2,3548.19
lke_bank,die_area_um2,3825.79
lke_bank,excepted_endpoints,0
lke_bank,exceptions,2
lke_bank,hold_slack_ns,0.013176
lke_bank,period_ns,0.909
lke_bank,power_mw,38.4698
lke_bank,setup_slack_ns,0.043763
lke_bank,synth_cells,5897
lke_bank,timed_endpoints,8586
lke_bank,wire_length_um,58477.2
lke_bank_2k,bench_cycles,36373
lke_bank_2k,bench_deferred_wait_cycles,8
lke_bank_2k,bench_first_response_cycles,9
lke_bank_2k,bench_first_response_spread_cycles,0
lke_bank_2k,bench_ops_per_cycle,3.2
lke_bank_2k,bench_run_start_ns,27339.8
lke_bank_2k,bench_scoreboard_peak,27
lke_bank_2k,bench_set_full_recirc_pct,2.88
lke_bank_2k,cell_area_um2,1791.42
lke_bank_2k,core_area_um2,6984.64
lke_bank_2k,die_area_um2,7166.36
lke_bank_2k,excepted_endpoints,0
lke_bank_2k,exceptions,2
lke_bank_2k,hold_slack_ns,0.00948
lke_bank_2k,period_ns,0.833
lke_bank_2k,power_mw,37.9167
lke_bank_2k,setup_slack_ns,0.023119
lke_bank_2k,synth_cells,7769
lke_bank_2k,timed_endpoints,11538
lke_bank_2k,wire_length_um,114457
lke_bank_ar,bench_cycles,36373
lke_bank_ar,bench_deferred_wait_cycles,8
lke_bank_ar,bench_first_response_cycles,9
lke_bank_ar,bench_first_response_spread_cycles,0
lke_bank_ar,bench_ops_per_cycle,3.2
lke_bank_ar,bench_run_start_ns,27339.8
lke_bank_ar,bench_scoreboard_peak,27
lke_bank_ar,cell_area_um2,1526.23
lke_bank_ar,core_area_um2,3409.39
lke_bank_ar,die_area_um2,3545.86
lke_bank_ar,excepted_endpoints,0
lke_bank_ar,exceptions,2
lke_bank_ar,hold_slack_ns,0.012905
lke_bank_ar,period_ns,0.833
lke_bank_ar,power_mw,23.1633
lke_bank_ar,setup_slack_ns,0.071392
lke_bank_ar,synth_cells,6620
lke_bank_ar,timed_endpoints,9674
lke_bank_ar,wire_length_um,63912.6
lke_bank_eco,bench_cycles,3719
lke_bank_eco,bench_deferred_wait_cycles,8
lke_bank_eco,bench_first_response_cycles,9
lke_bank_eco,bench_first_response_spread_cycles,0
lke_bank_eco,bench_ops_per_cycle,3.22
lke_bank_eco,bench_scoreboard_peak,28
lke_bank_eco,cell_area_um2,1338.55
lke_bank_eco,core_area_um2,3548.19
lke_bank_eco,die_area_um2,3825.79
lke_bank_eco,excepted_endpoints,0
lke_bank_eco,exceptions,2
lke_bank_eco,hold_slack_ns,0.013048
lke_bank_eco,period_ns,0.909
lke_bank_eco,power_mw,38.4728
lke_bank_eco,setup_slack_ns,0.043547
lke_bank_eco,synth_cells,5867
lke_bank_eco,timed_endpoints,8590
lke_bank_eco,wire_length_um,58542.8
lke_bank_fast,bench_cycles,3719
lke_bank_fast,bench_deferred_wait_cycles,8
lke_bank_fast,bench_first_response_cycles,9
lke_bank_fast,bench_first_response_spread_cycles,0
lke_bank_fast,bench_ops_per_cycle,3.22
lke_bank_fast,bench_scoreboard_peak,28
lke_bank_fast,cell_area_um2,1326.74
lke_bank_fast,core_area_um2,3548.19
lke_bank_fast,die_area_um2,3825.79
lke_bank_fast,excepted_endpoints,0
lke_bank_fast,exceptions,2
lke_bank_fast,hold_slack_ns,0.010345
lke_bank_fast,period_ns,0.833
lke_bank_fast,power_mw,41.904
lke_bank_fast,setup_slack_ns,0.068042
lke_bank_fast,synth_cells,5638
lke_bank_fast,timed_endpoints,8590
lke_bank_fast,wire_length_um,57204.8
lke_bank_lp,bench_cycles,36373
lke_bank_lp,bench_deferred_wait_cycles,8
lke_bank_lp,bench_first_response_cycles,9
lke_bank_lp,bench_first_response_spread_cycles,0
lke_bank_lp,bench_ops_per_cycle,3.2
lke_bank_lp,bench_run_start_ns,27339.8
lke_bank_lp,bench_scoreboard_peak,27
lke_bank_lp,cell_area_um2,1506.55
lke_bank_lp,core_area_um2,3548.19
lke_bank_lp,die_area_um2,3825.79
lke_bank_lp,excepted_endpoints,0
lke_bank_lp,exceptions,2
lke_bank_lp,hold_slack_ns,0.011826
lke_bank_lp,period_ns,0.833
lke_bank_lp,power_mw,23.1288
lke_bank_lp,setup_slack_ns,0.062334
lke_bank_lp,synth_cells,6620
lke_bank_lp,timed_endpoints,9674
lke_bank_lp,wire_length_um,64572.8
lke_top,bench_cycles,3719
lke_top,bench_deferred_wait_cycles,8
lke_top,bench_first_response_cycles,9
lke_top,bench_first_response_spread_cycles,0
lke_top,bench_ops_per_cycle,3.22
lke_top,bench_scoreboard_peak,28
lke_top,cell_area_um2,2175.02
lke_top,core_area_um2,50829.8
lke_top,die_area_um2,50829.8
lke_top,excepted_endpoints,16
lke_top,exceptions,10
lke_top,hold_slack_ns,0.011467
lke_top,max_delays_ns,12.727
lke_top,period_ns,0.909
lke_top,power_mw,315.747
lke_top,setup_slack_ns,0.018363
lke_top,synth_cells,10451
lke_top,timed_endpoints,11728
lke_top,wire_length_um,137078
lke_top_2k,bench_cycles,36373
lke_top_2k,bench_deferred_wait_cycles,8
lke_top_2k,bench_first_response_cycles,9
lke_top_2k,bench_first_response_spread_cycles,0
lke_top_2k,bench_ops_per_cycle,3.2
lke_top_2k,bench_run_start_ns,27339.8
lke_top_2k,bench_scoreboard_peak,27
lke_top_2k,bench_set_full_recirc_pct,2.88
lke_top_2k,cell_area_um2,2234.28
lke_top_2k,core_area_um2,88941.3
lke_top_2k,die_area_um2,88941.3
lke_top_2k,excepted_endpoints,16
lke_top_2k,exceptions,10
lke_top_2k,hold_slack_ns,0.007285
lke_top_2k,max_delays_ns,12.499
lke_top_2k,period_ns,0.833
lke_top_2k,power_mw,313.118
lke_top_2k,setup_slack_ns,0.001566
lke_top_2k,synth_cells,10453
lke_top_2k,timed_endpoints,11828
lke_top_2k,wire_length_um,188308
lke_top_ar,bench_cycles,36373
lke_top_ar,bench_deferred_wait_cycles,8
lke_top_ar,bench_first_response_cycles,9
lke_top_ar,bench_first_response_spread_cycles,0
lke_top_ar,bench_ops_per_cycle,3.2
lke_top_ar,bench_run_start_ns,27339.8
lke_top_ar,bench_scoreboard_peak,27
lke_top_ar,cell_area_um2,2115.66
lke_top_ar,core_area_um2,46400.3
lke_top_ar,die_area_um2,46400.3
lke_top_ar,excepted_endpoints,16
lke_top_ar,exceptions,10
lke_top_ar,hold_slack_ns,0.012345
lke_top_ar,max_delays_ns,12.499
lke_top_ar,period_ns,0.833
lke_top_ar,power_mw,193.926
lke_top_ar,setup_slack_ns,0.018432
lke_top_ar,synth_cells,10422
lke_top_ar,timed_endpoints,11828
lke_top_ar,wire_length_um,133706
lke_top_ar_eco,bench_cycles,36373
lke_top_ar_eco,bench_deferred_wait_cycles,8
lke_top_ar_eco,bench_first_response_cycles,9
lke_top_ar_eco,bench_first_response_spread_cycles,0
lke_top_ar_eco,bench_ops_per_cycle,3.2
lke_top_ar_eco,bench_run_start_ns,27339.8
lke_top_ar_eco,bench_scoreboard_peak,27
lke_top_ar_eco,cell_area_um2,2115.66
lke_top_ar_eco,core_area_um2,46400.3
lke_top_ar_eco,die_area_um2,46400.3
lke_top_ar_eco,excepted_endpoints,16
lke_top_ar_eco,exceptions,10
lke_top_ar_eco,hold_slack_ns,0.012345
lke_top_ar_eco,max_delays_ns,12.499
lke_top_ar_eco,period_ns,0.833
lke_top_ar_eco,power_mw,193.926
lke_top_ar_eco,setup_slack_ns,0.018432
lke_top_ar_eco,synth_cells,10422
lke_top_ar_eco,timed_endpoints,11828
lke_top_ar_eco,wire_length_um,133706
lke_top_eco,bench_cycles,3719
lke_top_eco,bench_deferred_wait_cycles,8
lke_top_eco,bench_first_response_cycles,9
lke_top_eco,bench_first_response_spread_cycles,0
lke_top_eco,bench_ops_per_cycle,3.22
lke_top_eco,bench_scoreboard_peak,28
lke_top_eco,cell_area_um2,2175.02
lke_top_eco,core_area_um2,50829.8
lke_top_eco,die_area_um2,50829.8
lke_top_eco,excepted_endpoints,16
lke_top_eco,exceptions,10
lke_top_eco,hold_slack_ns,0.01088
lke_top_eco,max_delays_ns,12.727
lke_top_eco,period_ns,0.909
lke_top_eco,power_mw,315.772
lke_top_eco,setup_slack_ns,0.018672
lke_top_eco,synth_cells,10525
lke_top_eco,timed_endpoints,11728
lke_top_eco,wire_length_um,137536
lke_top_fast,bench_cycles,3719
lke_top_fast,bench_deferred_wait_cycles,8
lke_top_fast,bench_first_response_cycles,9
lke_top_fast,bench_first_response_spread_cycles,0
lke_top_fast,bench_ops_per_cycle,3.22
lke_top_fast,bench_scoreboard_peak,28
lke_top_fast,cell_area_um2,2084.79
lke_top_fast,core_area_um2,50829.8
lke_top_fast,die_area_um2,50829.8
lke_top_fast,excepted_endpoints,16
lke_top_fast,exceptions,10
lke_top_fast,hold_slack_ns,0.012441
lke_top_fast,max_delays_ns,12.499
lke_top_fast,period_ns,0.833
lke_top_fast,power_mw,343.817
lke_top_fast,setup_slack_ns,0.021128
lke_top_fast,synth_cells,10431
lke_top_fast,timed_endpoints,11728
lke_top_fast,wire_length_um,141329
lke_top_l6,bench_cycles,36373
lke_top_l6,bench_deferred_wait_cycles,8
lke_top_l6,bench_first_response_cycles,9
lke_top_l6,bench_first_response_spread_cycles,0
lke_top_l6,bench_ops_per_cycle,3.2
lke_top_l6,bench_run_start_ns,27339.8
lke_top_l6,bench_scoreboard_peak,27
lke_top_l6,cell_area_um2,2202.8
lke_top_l6,core_area_um2,61092.3
lke_top_l6,die_area_um2,61092.3
lke_top_l6,excepted_endpoints,16
lke_top_l6,exceptions,10
lke_top_l6,hold_slack_ns,0.011587
lke_top_l6,max_delays_ns,12.499
lke_top_l6,period_ns,0.833
lke_top_l6,power_mw,194.189
lke_top_l6,setup_slack_ns,0.009686
lke_top_l6,synth_cells,10422
lke_top_l6,timed_endpoints,11828
lke_top_l6,wire_length_um,153686
lke_top_lp,bench_cycles,36373
lke_top_lp,bench_deferred_wait_cycles,8
lke_top_lp,bench_first_response_cycles,9
lke_top_lp,bench_first_response_spread_cycles,0
lke_top_lp,bench_ops_per_cycle,3.2
lke_top_lp,bench_run_start_ns,27339.8
lke_top_lp,bench_scoreboard_peak,27
lke_top_lp,cell_area_um2,2163.88
lke_top_lp,core_area_um2,50829.8
lke_top_lp,die_area_um2,50829.8
lke_top_lp,excepted_endpoints,16
lke_top_lp,exceptions,10
lke_top_lp,hold_slack_ns,0.011445
lke_top_lp,max_delays_ns,12.499
lke_top_lp,period_ns,0.833
lke_top_lp,power_mw,193.98
lke_top_lp,setup_slack_ns,0.017116
lke_top_lp,synth_cells,10422
lke_top_lp,timed_endpoints,11828
lke_top_lp,wire_length_um,142453
