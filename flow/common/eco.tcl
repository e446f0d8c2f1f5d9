# Routed-layout repair

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer M5
set chip_block [ord::get_db_block]

# Time the routed wires as the route stage extracted them
foreach scene [lsort -unique [list $corner $hold_corner]] {
  read_spef -corner $scene $block_dir/route.spef
}
report_corners

# Note each cell's master and place before the repair
set before [dict create]
foreach inst [$chip_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, load and hold on the extracted wires
# The margins cover what the new wires of a repair add, which the estimate of a repaired
# net leaves out until it is routed and extracted again.
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10
detailed_placement

# Take the wires off every net with a new, resized or moved cell
set touched [dict create]
foreach inst [$chip_block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets
global_route -end_incremental -congestion_report_file $report_dir/eco.congestion.rpt
detailed_route -output_drc $report_dir/eco.drc.rpt -top_routing_layer $top_routing_layer -verbose 1
set violations [count_violations $report_dir/eco.drc.rpt]
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file $report_dir/eco.antenna.rpt]"

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/eco.placement.rpt
save_stage

# Report timing on extracted wires
extract_corners $block_dir/eco
report_corners
report_design_area
run_hooks

# Stop on what the router left
if {$violations} {
  error "$violations router violations are left, see $report_dir/eco.drc.rpt"
}
