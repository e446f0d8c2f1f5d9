# Worst path of each class of the bank

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script

# Time the routed wires, or estimate those of a placement
if {$env(PREV_STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef $env(BLOCK_DIR)/$env(PREV_STAGE).spef
}

# Report the worst path of a class, setup at the slow corner and hold at the fast one
set kind [expr {$env(CORNER) eq "SS" ? "max" : "min"}]
proc worst_of {class args} {
  set path [lindex [find_timing_paths -path_delay $::kind {*}$args -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "bank path classes: no $::kind path of class $class"
  }
  puts [format "class %s %s %s %s: %+.1f ps, %s -> %s" $::env(PREV_STAGE) $::env(CORNER) \
    [expr {$::kind eq "max" ? "setup" : "hold"}] $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# SRAM stages, pipeline and ports
set srams [get_cells -hierarchical * -filter "is_memory == true"]
worst_of all
worst_of sram_read -from $srams
worst_of sram_write -to [get_pins -of_objects $srams -filter "direction == input"]
worst_of compare -to [get_cells compare_*]
worst_of decide -from [get_cells compare_*] -to [get_cells {write_* written_* rsp_* dfr_*}]
worst_of write_stage -from [get_cells write_*]
worst_of wait_list -to [get_cells u_wait_list.*]
worst_of input_ports -from [all_inputs -no_clocks]
worst_of output_ports -to [all_outputs]
