# lke_bank functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan enable held low in functional mode
set_case_analysis 0 [get_ports scan_en]

# Port environment
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk rst_n scan_en scan_in* req_* inject_parity inject_generation}]

# Trunk interface
# The spine's trunk register launches every request input and its trunk return register
# captures every response output. The budgets are what that register and the trunk wire take
# at the top, counted from the mean clock arrival at the bank's registers.
set outside [at_mean_arrival clk]
set requests [get_ports {rst_n req_* inject_parity inject_generation}]
set responses [get_ports {rsp_* dfr_* inject_taken init_done}]
set_input_delay {*}$outside -max 300 $requests
set_input_delay {*}$outside -min 0 $requests
# Every output keeps 10 ps of its hold inside the bank, so that a short hop at the top from a bank
# output to the spine's next register, such as the scan chains' from scan_out to the trunk, has room.
set_output_delay {*}$outside -max 300 $responses
set_output_delay {*}$outside -min -10 $responses

# Scan interface
set_input_delay {*}$outside -max 300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min -10 [get_ports scan_out*]
