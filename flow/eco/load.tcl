# Database of a change from its spliced DEF

source flow/common/setup.tcl
read_def $env(CHANGE_DEF)
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
source $rc_script
if {$block eq "lke_top"} {
  set_wire_rc -clock -layer M5
}
puts "spares: [protect_spares] gates and tie cells kept from repair"
check_placement -verbose -report_file_name $report_dir/change.placement.rpt
save_stage

# Report timing on extracted wires
extract_corners $block_dir/change
report_corners
report_design_area
run_hooks
