# Global route of a bank's placement

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set chip_block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set tech [ord::get_db_tech]

# Close M4 inside the SRAMs beyond their pins, and M5 over their pins, as the route stage does
set inset [expr {round(0.048 * $dbu)}]
set sram_boxes {}
foreach inst [$chip_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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

# Route globally with the route stage's layer adjustments
# Congestion is what this run measures, so the router keeps going where the route stage would stop.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
set report $report_dir/$env(PREV_STAGE).congestion.rpt
global_route -congestion_report_file $report -allow_congestion
estimate_parasitics -global_routing
puts [format "timing on global routes: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# Find the channels between the SRAM columns of each half
# Columns are told apart by their west edge, and each pair of them, west to east, holds one channel.
set column_edges [lsort -unique -integer [lmap box $sram_boxes {lindex $box 0}]]
set sram_width [expr {[lindex $sram_boxes 0 2] - [lindex $sram_boxes 0 0]}]
set sram_south [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 1}]]
set channel_count [expr {[llength $column_edges] / 2}]
set channel_names [dict get {1 {channel} 2 {{west channel} {east channel}}} $channel_count]
set regions {}
foreach name $channel_names {west_edge east_edge} $column_edges {
  set low [expr {$west_edge + $sram_width}]
  lappend regions [list $name $low $east_edge]
  puts [format "%s: %.3f um between the SRAMs' pin edges, %.3f to %.3f um" $name \
    [expr {double($east_edge - $low) / $dbu}] [expr {double($low) / $dbu}] [expr {double($east_edge) / $dbu}]]
}

# Sort the overflowing gcell edges of the report by region
# An edge belongs to the region that holds its centre. Below the SRAMs' south edge lie the south rows,
# and the edges above it outside the channels are those over the SRAMs.
set channel [open $report]
set text [read $channel]
close $channel
set edges [regexp -all -inline {congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
set entries [regexp -all {violation type:} $text]
if {[llength $edges] / 6 != $entries} {
  error "global route: read [expr {[llength $edges] / 6}] boxes of $entries entries in $report"
}
set totals [dict create]
foreach name [concat $channel_names {{south rows} {over the SRAMs}}] {
  dict set totals $name {0 0}
}
foreach {- overflow x0 y0 x1 y1} $edges {
  set x [expr {($x0 + $x1) / 2 * $dbu}]
  set y [expr {($y0 + $y1) / 2 * $dbu}]
  set region "over the SRAMs"
  if {$y < $sram_south} {
    set region "south rows"
  } else {
    foreach entry $regions {
      lassign $entry name low high
      if {$x >= $low && $x < $high} {
        set region $name
      }
    }
  }
  lassign [dict get $totals $region] count tracks
  dict set totals $region [list [incr count] [incr tracks $overflow]]
}
dict for {region total} $totals {
  puts [format "overflow %s: %d gcell edges over by %d tracks" $region {*}$total]
}
puts "overflow total: $entries gcell edges in $report"
