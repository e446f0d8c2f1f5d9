# Spare cell picture

# Read the layout, with the bank's abstract at the top
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
read_def $env(BLOCK_DIR)/$env(STAGE).def
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# Box each cluster around its cells
set clusters {}
foreach instance [$chip_block getInsts] {
  if {![regexp {^spare_(\d+)_} [$instance getName] -> cluster]} continue
  set box [$instance getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $clusters $cluster]} {
    lassign [dict get $clusters $cluster] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set clusters $cluster $corners
}
if {![dict size $clusters]} {
  error "spares picture: no spare cells in $env(BLOCK_DIR)/$env(STAGE).def"
}

# Save the picture with the cells and their rails alone, and the boxes in its pixels
# The boxes are drawn afterwards, because highlights need the interactive viewer.
set resolution $env(RESOLUTION)
set die [$chip_block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
lassign $area left - - top
set hidden {}
foreach layer {M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution $resolution {*}$hidden $env(BLOCK_DIR)/$env(STAGE).spares.png
set channel [open $env(BLOCK_DIR)/$env(STAGE).spares.boxes w]
set pad 4
dict for {cluster corners} $clusters {
  lassign [lmap value $corners {expr {$value / double($dbu)}}] x0 y0 x1 y1
  puts $channel [format "rectangle %d,%d %d,%d" [expr {round(($x0 - $left) / $resolution) - $pad}] \
    [expr {round(($top - $y1) / $resolution) - $pad}] [expr {round(($x1 - $left) / $resolution) + $pad}] \
    [expr {round(($top - $y0) / $resolution) + $pad}]]
}
close $channel
puts "spares picture: [dict size $clusters] clusters boxed"
