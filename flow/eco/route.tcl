# Route a change's nets with every other net held

source flow/common/setup.tcl
read_def $env(HELD_DEF)
source $rc_script

# Route the nets that the held copy leaves regular
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
global_route -congestion_report_file $report_dir/change.congestion.rpt
detailed_route -output_drc $report_dir/change.drc.rpt -top_routing_layer $top_routing_layer -verbose 1
set violations [count_violations $report_dir/change.drc.rpt]
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file $report_dir/change.antenna.rpt]"
write_def $env(ROUTED_DEF)
if {$violations} {
  error "$violations router violations are left, see $report_dir/change.drc.rpt"
}
