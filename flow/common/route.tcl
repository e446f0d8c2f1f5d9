# Routing

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer M5
set chip_block [ord::get_db_block]

# Close M4 inside the SRAMs beyond their pins, and M5 over their pins
# The SRAM's LEF leaves M4 open for 0.1 um along its edges, between the pins and the ends of its supply
# bars, and the router takes that sliver for wires that then break spacing to both. A via from M5 onto an
# edge pin reaches the supply bars too, so the pins are entered along their own M4 tracks.
set dbu [[ord::get_db] getDbuPerMicron]
set inset [expr {round(0.048 * $dbu)}]
set tech [ord::get_db_tech]
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  set inst [$chip_block findInst [get_full_name $cell]]
  set box [$inst getBBox]
  odb::dbObstruction_create $chip_block [$tech findLayer M4] [expr {[$box xMin] + $inset}] [$box yMin] \
    [expr {[$box xMax] - $inset}] [$box yMax]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      lappend pins [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
  }
  odb::dbObstruction_create $chip_block [$tech findLayer M5] \
    [expr {[tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]] - $inset}] \
    [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]] \
    [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]] + $inset}] \
    [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
}

# Route globally
# M2 carries the cells' pin access beside its supply rails, so it keeps half of its tracks for that.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
global_route -congestion_report_file $report_dir/route.congestion.rpt
estimate_parasitics -global_routing
report_clocks
report_corners

# Repair what the global routes cost, and route the changed nets again
# Slew and load are repaired with 15% of margin, because a detailed route came out
# long enough to take a net repaired on its global route 11% over the slew limit.
# The top's setup margin is larger, because its port inputs end within the repair's margin and read up
# to 5 ps lower at sign-off, and the placement moves them by up to 20 ps between runs.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin [dict get {lke_bank 10 lke_top 25} $block]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route.incremental.rpt
estimate_parasitics -global_routing
report_corners

# Route in detail up to the top routing layer
detailed_route -output_drc $report_dir/route.drc.rpt -top_routing_layer $top_routing_layer -verbose 1
set violations [count_violations $report_dir/route.drc.rpt]
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file $report_dir/route.antenna.rpt]"

# Fill every gap in the rows and connect the fillers' rails
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/route.placement.rpt

# Save before extraction, which drops the router's patches
save_stage

# Report timing on extracted wires
extract_corners $block_dir/route
report_clocks
report_corners
report_design_area
run_hooks

# Stop on what the router left
if {$violations} {
  error "$violations router violations are left, see $report_dir/route.drc.rpt"
}
