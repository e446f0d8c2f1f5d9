name,figure,value
lke_bank,cell_area_um2,1296.89
lke_bank,core_area_um2,3548.19
lke_bank,die_area_um2,3825.79
lke_bank,excepted_endpoints,0
lke_bank,exceptions,2
lke_bank,hold_slack_ns,0.008955
lke_bank,period_ns,0.909
lke_bank,setup_slack_ns,0.057826
lke_bank,synth_cells,5880
lke_bank,timed_endpoints,8586
lke_bank,wire_length_um,56436.9
