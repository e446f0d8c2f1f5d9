# lke_top repair constraints

source constraints/lke_top.func.sdc

# Hold the top's side of each bank output to its budget
# Timing repair sees a bank only through its view, and with a whole cycle in hand it leaves weak
# drivers on the wire from a bank output to a trunk clock gate, whose enable setup then grows with
# the slow slew. The top's side of such a path took up to 364 ps of the bank's 300 ps output budget.
# Paths through the bank outputs are given 320 ps less than the period, so that repair leaves the
# top's side below the budget. Sign-off and the views read the functional constraints alone.
set_max_delay 513 -through [get_pins -of_objects [get_cells u_bank*] -filter "direction == output"]

# Count the port budgets from a reference chosen at each corner
# With both corners of a stage loaded, the functional constraints take one reference register for
# both, the one that lies nearest the mean at either corner. Sign-off loads one corner at a time and
# takes the register nearest that corner's mean, which put the release inputs' budget 10 ps later
# than the stage saw, and past its repair. The maximum delays here count from the register nearest
# the slow corner's mean and the minimum delays from the one nearest the fast corner's.
proc nearest_to_mean {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
    set arrival [clock_arrival $pin $scene]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] $arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set ranked [lmap entry $arrivals {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 3
}

if {$::clock_tree_built && $::corner ne $::hold_corner} {
  set port_groups {
    clk 400 {acq*_req_valid acq*_req_data[*]} {acq*_req_ready acq*_rsp_valid acq*_rsp_data[*]}
    clk 500 {rel*_req_valid rel*_req_data[*]} {rel*_req_ready rel*_rsp_valid rel*_rsp_data[*]}
    clk 450 {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
            {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
    axi_clk 900 {s_axi_* scan_in[16]} {s_axi_* scan_out[16]}
  }
  foreach clock {clk axi_clk} {
    set slow_reference($clock) [nearest_to_mean $clock $::corner]
    set fast_reference($clock) [nearest_to_mean $clock $::hold_corner]
  }
  foreach {clock delay inputs outputs} $port_groups {
    set inputs [get_ports $inputs -filter "direction == input"]
    set outputs [get_ports $outputs -filter "direction == output"]
    set_input_delay -clock $clock -reference_pin $slow_reference($clock) -max $delay $inputs
    set_input_delay -clock $clock -reference_pin $fast_reference($clock) -min 0 $inputs
    set_output_delay -clock $clock -reference_pin $slow_reference($clock) -max $delay $outputs
    set_output_delay -clock $clock -reference_pin $fast_reference($clock) -min 0 $outputs
  }
}
