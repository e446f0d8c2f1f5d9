# Picture of a change's spares

# Read the changed layout, with the bank's abstract at the top
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(BLOCK_DIR)/final.def
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Find the used spares from the change's list
set channel [open $env(BLOCK_DIR)/reports/change.spares.csv]
gets $channel
set boxes {}
while {[gets $channel line] >= 0} {
  set name [lindex [split $line ,] 0]
  set instance [$chip_block findInst $name]
  if {$instance eq "NULL"} {
    error "change picture: no cell $name"
  }
  set box [$instance getBBox]
  lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
close $channel
if {![llength $boxes]} {
  error "change picture: the change used no spare"
}

# Frame the used spares with a margin, within the die
set margin $env(MARGIN)
set die [$chip_block getDieArea]
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] dx0 dy0 dx1 dy1
set left [expr {max($dx0, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin)}]
set bottom [expr {max($dy0, [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin)}]
set right [expr {min($dx1, [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin)}]
set top [expr {min($dy1, [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin)}]

# Save the frame with the cells and their rails alone, and the boxes in its pixels
set resolution $env(RESOLUTION)
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list $left $bottom $right $top] -resolution $resolution {*}$hidden $env(BLOCK_DIR)/change.png
set channel [open $env(BLOCK_DIR)/change.boxes w]
set pad 6
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  puts $channel [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $left) / $resolution) - $pad}] \
    [expr {round(($top - $y1) / $resolution) - $pad}] [expr {round(($x1 - $left) / $resolution) + $pad}] \
    [expr {round(($top - $y0) / $resolution) + $pad}]]
}
close $channel
puts "change picture: [llength $boxes] spares boxed"
