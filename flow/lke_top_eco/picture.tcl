# Release 1.1 change picture

# Read the layout with the bank's abstract
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_lef $env(BANK_LEF)
read_def $env(BLOCK_DIR)/final.def
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Read the boxes of the added cells, in microns
set boxes {}
set channel [open $env(BLOCK_DIR)/reports/change.cells.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] < 4} {
    continue
  }
  set box [[$chip_block findInst [lindex $line 0]] getBBox]
  lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
close $channel

# Save a picture of an area without the supply straps, and the added cells' boxes in its pixels
# The boxes are drawn afterwards, because highlights need the interactive viewer.
proc save_area {name area resolution} {
  global boxes env
  save_image -area $area -resolution $resolution -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M6 false} $env(BLOCK_DIR)/$name.png
  lassign $area left bottom right top
  set channel [open $env(BLOCK_DIR)/$name.boxes w]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    puts $channel [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $left) / $resolution) - 3}] \
      [expr {round(($top - $y1) / $resolution) - 3}] [expr {round(($x1 - $left) / $resolution) + 3}] \
      [expr {round(($top - $y0) / $resolution) + 3}]]
  }
  close $channel
}

# Save the whole top and the spine's part that the change touches
set die [$chip_block getDieArea]
save_area change.picture [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] 0.2
set margin 8
save_area change.detail [list [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]] 0.05
