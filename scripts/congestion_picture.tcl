# Congestion picture

# Read the layout, with the bank's abstract at a top
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(BLOCK_DIR)/$env(STAGE).def
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Read the global router's overflowing gcell edges
set report $env(BLOCK_DIR)/reports/$env(STAGE).congestion.rpt
if {![file exists $report]} {
  error "congestion picture: no report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set edges [regexp -all -inline {congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
set entries [regexp -all {violation type:} $text]
if {[llength $edges] / 6 != $entries} {
  error "congestion picture: read [expr {[llength $edges] / 6}] boxes of $entries entries in $report"
}

# Save the picture with the cells alone, and the boxes in its pixels
# The boxes are drawn afterwards, because highlights need the interactive viewer.
set resolution $env(RESOLUTION)
set die [$chip_block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
lassign $area left - - top
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution $resolution {*}$hidden $env(BLOCK_DIR)/$env(STAGE).congestion.png
set channel [open $env(BLOCK_DIR)/$env(STAGE).congestion.boxes w]
foreach {- overflow x0 y0 x1 y1} $edges {
  puts $channel [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $left) / $resolution)}] \
    [expr {round(($top - $y1) / $resolution)}] [expr {round(($x1 - $left) / $resolution)}] \
    [expr {round(($top - $y0) / $resolution)}]]
}
close $channel
puts "congestion picture: $entries overflowing gcell edges boxed from $report"
