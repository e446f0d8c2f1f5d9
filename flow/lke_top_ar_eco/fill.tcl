# Row fill of the plain channels

source flow/common/setup.tcl
source $rc_script
source flow/lke_top_ar_eco/channels.tcl
set chip_block [ord::get_db_block]
# The plan is the start level's where the fill is a late change, else the level's own
set start_level [expr {[info exists env(START_LEVEL)] ? $env(START_LEVEL) : $env(LEVEL)}]

# Find the channel blockages of the start level's plan
set channel_boxes [plain_channel_boxes $chip_block $start_level]
if {![llength $channel_boxes]} {
  error "fill: the plan of $start_level blocks no plain channel"
}
set channel_rects {}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  lappend channel_rects [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
}

# Stop where a signal wire on M1 or M2 lies in a channel
# A filler draws its M1 rails on the followpins only, but a signal shape on M1, or on M2 above a rail's
# via, could meet the filled row. None is expected: the top routes signals from M2 up and the channels
# held no cell that a wire would reach.
set low_layers {M1 M2}
set intruding {}
set low_shapes 0
set shape [odb::dbShape]
foreach net [$chip_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {![llength [lmap layer $layers {if {$layer in $low_layers} {set layer} else continue}]]} continue
    incr low_shapes
    foreach rect $channel_rects {
      lassign $rect x0 y0 x1 y1
      if {[$shape xMin] <= $x1 && [$shape xMax] >= $x0 && [$shape yMin] <= $y1 && [$shape yMax] >= $y0} {
        lappend intruding "[$net getName] on [join $layers /] at ([ord::dbu_to_microns [$shape xMin]], [ord::dbu_to_microns [$shape yMin]])"
        break
      }
    }
  }
}
puts "fill: $low_shapes signal shapes on M1 or M2, [llength $intruding] of them in the [llength $channel_boxes] channels"
if {[llength $intruding]} {
  puts [join [lrange $intruding 0 19] \n]
  error "fill: signal wires lie in the channels, so the rows are not filled"
}

# Delete the channel blockages, and only those
set deleted 0
foreach blockage [$chip_block getBlockages] {
  set box [$blockage getBBox]
  set blockage_box [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  foreach channel_box $channel_boxes {
    set same 1
    foreach a $blockage_box b $channel_box {
      if {abs($a - $b) > 0.001} { set same 0 }
    }
    if {$same} {
      puts [format "fill: blockage (%.3f, %.3f) to (%.3f, %.3f) deleted" {*}$blockage_box]
      odb::dbBlockage_destroy $blockage
      incr deleted
      break
    }
  }
}
if {$deleted != [llength $channel_boxes]} {
  error "fill: $deleted blockages match the [llength $channel_boxes] plain channels of the plan"
}

# Count the free sites of each channel
proc channel_cells {chip_block rect} {
  lassign $rect x0 y0 x1 y1
  set count 0
  foreach instance [$chip_block getInsts] {
    if {[[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr count
    }
  }
  return $count
}
set before [lmap rect $channel_rects {channel_cells $chip_block $rect}]

# Fill every free site with the cells that the route and ECO stages use
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
foreach box $channel_boxes rect $channel_rects count $before {
  puts [format "fill: channel (%.3f, %.3f) to (%.3f, %.3f) holds %d fill cells" {*}$box \
    [expr {[channel_cells $chip_block $rect] - $count}]]
}

# Stop on any site that is left empty
set spans [dict create]
set tall {}
foreach instance [$chip_block getInsts] {
  set box [$instance getBBox]
  if {[[$instance getMaster] isBlock]} {
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set empty {}
foreach row [$chip_block getRows] {
  set row_box [$row getBBox]
  set y [$row_box yMin]
  set row_spans [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  foreach macro $tall {
    lassign $macro x0 y0 x1 y1
    if {$y >= $y0 && $y < $y1} { lappend row_spans [list $x0 $x1] }
  }
  set reach [$row_box xMin]
  foreach span [lsort -integer -index 0 $row_spans] {
    lassign $span x0 x1
    if {$x1 <= $reach} continue
    if {$x0 > $reach && $reach < [$row_box xMax]} {
      lappend empty [list [$row getName] $reach [expr {min($x0, [$row_box xMax])}]]
    }
    set reach [expr {max($reach, $x1)}]
  }
  if {$reach < [$row_box xMax]} {
    lappend empty [list [$row getName] $reach [$row_box xMax]]
  }
}
foreach run [lrange $empty 0 19] {
  lassign $run row x0 x1
  puts [format "fill: %s empty from %.3f to %.3f um" $row [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}
if {[llength $empty]} {
  error "fill: [llength $empty] runs of sites are left empty"
}
puts "fill: every site of [llength [$chip_block getRows]] rows is covered"

check_placement -verbose -report_file_name $report_dir/fill.placement.rpt
save_stage
run_hooks
