# lke_top functional mode

# Times in ps, loads in fF.

# core clock
create_clock -name clk -period 833 [get_ports clk]

# AXI4-Lite clock
# axi_clk is clk divided by two outside the engine with rising edges aligned at the divider,
# so both clocks stay in one group and every crossing is timed as synchronous.
create_clock -name axi_clk -period 1666 [get_ports axi_clk]

# margins and derates
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# phase window between the clocks
# axi_clk comes from a divider outside the engine, so its edge at the pin may lead or
# lag the edge of clk by up to 50 ps. Chip integration must hold that window. The paths
# between the two clocks take it on top of the margins above, and the paths inside
# each clock keep them as they are.
set phase_window 50
foreach {from to} {clk axi_clk axi_clk clk} {
  set_clock_uncertainty -setup [expr {27 + $phase_window}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $phase_window}] -from [get_clocks $from] -to [get_clocks $to]
}

# scan enable
# Scan enable is held low in functional operation; the shift mode has its own file.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# acquire ports
set acquire_inputs [get_ports {acq*_req_valid acq*_req_data[*]}]
set acquire_outputs [get_ports {acq*_req_ready acq*_rsp_valid acq*_rsp_data[*]}]
set_input_delay {*}$core_clock -max 400 $acquire_inputs
set_input_delay {*}$core_clock -min 0 $acquire_inputs
set_output_delay {*}$core_clock -max 400 $acquire_outputs
set_output_delay {*}$core_clock -min 0 $acquire_outputs

# release ports
set release_inputs [get_ports {rel*_req_valid rel*_req_data[*]}]
set release_outputs [get_ports {rel*_req_ready rel*_rsp_valid rel*_rsp_data[*]}]
set_input_delay {*}$core_clock -max 500 $release_inputs
set_input_delay {*}$core_clock -min 0 $release_inputs
set_output_delay {*}$core_clock -max 500 $release_outputs
set_output_delay {*}$core_clock -min 0 $release_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_* scan_in[16]} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* scan_out[16]} -filter "direction == output"]
set_input_delay {*}$axi_clock -max 900 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 900 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan chains of the core clock
# Chain 16 is on axi_clk and is constrained with the AXI4-Lite ports above.
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} { lappend core_chains $chain }
set scan_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[" $chain "\]" }]]
set scan_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[" $chain "\]" }]]
set_input_delay {*}$core_clock -max 450 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max 450 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# resets
# rst_n and axi_rst_n assert asynchronously into their synchronizers and reach the
# readies through them, so a bound of one period of their own clock replaces the
# clocked check, and there is no hold check because release is synchronized.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1666 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]
