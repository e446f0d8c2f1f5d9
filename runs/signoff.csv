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
