# Worst path of each class of the top

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
read_spef $env(BLOCK_DIR)/final.spef

# Report the worst path of a class, setup at the slow corner and hold at the fast one
set kind [expr {$env(CORNER) eq "SS" ? "max" : "min"}]
proc worst_of {class args} {
  set path [lindex [find_timing_paths -path_delay $::kind {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "path classes: no $::kind path of class $class"
  }
  puts [format "class %s %s %s: %+.1f ps, %s -> %s" $::env(CORNER) [expr {$::kind eq "max" ? "setup" : "hold"}] $class \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Ports, hub and crossings
worst_of all
worst_of acquire_inputs -from [get_ports acq*_req_* -filter "direction == input"]
worst_of release_inputs -from [get_ports rel*_req_* -filter "direction == input"]
worst_of acquire_outputs -to [get_ports acq* -filter "direction == output"]
worst_of release_outputs -to [get_ports rel* -filter "direction == output"]
worst_of axi_inputs -from [get_ports s_axi_* -filter "direction == input"]
worst_of axi_outputs -to [get_ports s_axi_* -filter "direction == output"]
worst_of port_buffers -to [get_cells port*]
worst_of scoreboard -to [get_cells u_scoreboard*]
worst_of crossbar -to [get_cells u_crossbar*]
worst_of response_gather -to [get_cells u_gather*]
worst_of clk_to_axi_clk -from [get_clocks clk] -to [get_clocks axi_clk]
worst_of axi_clk_to_clk -from [get_clocks axi_clk] -to [get_clocks clk]
worst_of scan_inputs -from [get_ports scan_in*]
worst_of scan_outputs -to [get_ports scan_out*]

# Trunk to and from each bank
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  worst_of trunk_to_$bank -to [get_pins "$bank/req_* $bank/rst_n $bank/inject_parity $bank/inject_generation"]
  worst_of trunk_from_$bank -through [get_pins "$bank/rsp_* $bank/dfr_* $bank/inject_taken $bank/init_done"]
}
