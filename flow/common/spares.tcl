# Spare cells

# The plan in flow/common/spares.json gives the mix of a cluster, the number of clusters of each
# level and the logic they serve. The clusters are placed where the level's functional registers
# are, found by query after global placement. A cluster may stand only on free sites away from
# fixed cells, pins and channels between macros. One centre is seeded at each group of registers,
# more at the registers farthest from any centre, and each is then moved to the median of the
# registers nearest to it, and pulled toward the farthest register while that helps, always on the
# free site nearest to the point. Spares are fixed in place, their inputs tied low
# and their outputs left open. Gates and tie cells get dont_touch; the flops do not, because the
# tree builder refuses a design with a dont_touch flop, and they need none, being on no clock net.
# Distances run in a straight line, or where the plan names the measure "around macros", along the
# shortest path around the macros with their halos and the routing obstructions. That measure keeps
# the clusters of one channel from serving registers behind an SRAM column. The seed "regions" puts
# the first centres in each channel between macro blocks and in the rows south of them. Released
# levels keep the straight measure, so that their placement does not change.

# Take tcllib from the system's Tcl folders where the layout tool's own path lacks it
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}

set spare_channel [open flow/common/spares.json]
set spare_plan [json::json2dict [read $spare_channel]]
close $spare_channel
set level_plan [dict get $spare_plan levels $level]
set spare_block [ord::get_db_block]
set spare_dbu [[ord::get_db] getDbuPerMicron]
set spare_clusters [dict get $level_plan clusters]
set spare_measure [expr {[dict exists $level_plan measure] ? [dict get $level_plan measure] : "straight"}]
set spare_seed [expr {[dict exists $level_plan seed] ? [dict get $level_plan seed] : "groups"}]
if {$spare_measure ni {straight "around macros"} || $spare_seed ni {groups regions} ||
    ($spare_seed eq "regions" && $spare_measure ne "around macros")} {
  error "spares: the plan of $level has the measure '$spare_measure' and the seed '$spare_seed'"
}
set spare_around [expr {$spare_measure eq "around macros"}]

# Collect the functional registers by group
set register_points {}
set group_names [lmap group [dict get $level_plan groups] {dict get $group name}]
set group_counts [lrepeat [llength $group_names] 0]
foreach register [all_registers -cells] {
  set instance [$spare_block findInst [get_full_name $register]]
  if {$instance eq "NULL" || [[$instance getMaster] isBlock]} continue
  if {[string match ICG* [[$instance getMaster] getName]]} continue
  set group_index -1
  set index 0
  foreach group [dict get $level_plan groups] {
    foreach pattern [dict get $group patterns] {
      if {[string match $pattern [$instance getName]]} {
        set group_index $index
        break
      }
    }
    if {$group_index >= 0} break
    incr index
  }
  if {$group_index < 0} {
    error "spares: [$instance getName] is in no group of the plan"
  }
  set box [$instance getBBox]
  lappend register_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $group_index]
  lset group_counts $group_index [expr {[lindex $group_counts $group_index] + 1}]
}
puts "spares: [llength $register_points] functional registers"
foreach name $group_names count $group_counts {
  puts "spares: group '$name' has $count registers"
}

proc straight_distance {point center} {
  expr {abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1])}
}

proc spare_distance {point center} {
  if {!$::spare_around} {
    return [straight_distance $point $center]
  }
  around_distance $point $center
}

# Index of the nearest centre and its distance
proc nearest_center {point centers {measure spare_distance}} {
  set best 0
  set best_distance inf
  set index 0
  foreach center $centers {
    set distance [$measure $point $center]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  list $best $best_distance
}

proc farthest_register {points centers} {
  set worst_distance -1
  set worst {}
  foreach point $points {
    set distance [lindex [nearest_center $point $centers] 1]
    if {$distance > $worst_distance} {
      set worst_distance $distance
      set worst $point
    }
  }
  list $worst $worst_distance
}

# Farthest distance from a register to its nearest centre, and a cost that weighs the far ones most
proc spread_cost {points centers} {
  set worst 0
  set cost 0.0
  foreach point $points {
    set distance [lindex [nearest_center $point $centers] 1]
    set worst [expr {max($worst, $distance)}]
    set cost [expr {$cost + pow($distance / 1000.0, 4)}]
  }
  list $worst $cost
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Cells of a cluster in row order
set cluster_cells {}
foreach entry [dict get $spare_plan cluster] {
  set master [[ord::get_db] findMaster [dict get $entry master]]
  if {$master eq "NULL"} {
    error "spares: no master [dict get $entry master]"
  }
  lappend cluster_cells {*}[lrepeat [dict get $entry count] [list [dict get $entry kind] $master]]
}
set tie_master [[ord::get_db] findMaster [dict get $spare_plan tie master]]
if {$tie_master eq "NULL"} {
  error "spares: no master [dict get $spare_plan tie master]"
}
set tie_count [dict get $spare_plan tie count]
set row_cells {}
set slot 0
set tie_index 0
foreach cell $cluster_cells {
  if {$tie_index < $tie_count && $slot == $tie_index * [llength $cluster_cells] / $tie_count} {
    lappend row_cells [list tie $tie_master]
    incr tie_index
  }
  lappend row_cells $cell
  incr slot
}
set cluster_width 0
foreach cell $row_cells {
  incr cluster_width [[lindex $cell 1] getWidth]
}

# Keep-outs: fixed cells, blockages, pins and channels between macros
set pin_margin [expr {int([dict get $level_plan pin_margin_um] * $spare_dbu)}]
set channel_width [expr {int([dict get $level_plan channel_um] * $spare_dbu)}]
set blocked {}
foreach instance [$spare_block getInsts] {
  if {[$instance getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$instance getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$spare_block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend blocked [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
      [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
  }
}
set macros [lmap instance [$spare_block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

# A routing obstruction (the notch) bounds a channel as a macro does
foreach obstruction [$spare_block getObstructions] {
  set box [$obstruction getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach first $macros {
  foreach second $macros {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1

    # Side by side, facing across a narrow gap
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= $channel_width && min($ay1, $by1) > max($ay0, $by0)} {
      lappend blocked [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }

    # One above the other
    if {$by0 >= $ay1 && $by0 - $ay1 <= $channel_width && min($ax1, $bx1) > max($ax0, $bx0)} {
      lappend blocked [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
    }
  }
}

# Obstacles to the reach: macros with their halos, routing obstructions and all outside the core
# Each macro and obstruction is grown by one database unit, so that a path cannot pass between two
# that touch. Unreachable points are 2^60 apart, which keeps every distance an integer.
set spare_unreachable [expr {1 << 60}]
set spare_obstacles {}
set spare_blocks {}
if {$spare_around} {
  lassign [expr {[dict exists $level_plan macro_halo_um] ? [dict get $level_plan macro_halo_um] : {0 0}}] halo_x halo_y
  set halo_x [expr {int(round($halo_x * $spare_dbu)) + 1}]
  set halo_y [expr {int(round($halo_y * $spare_dbu)) + 1}]
  foreach instance [$spare_block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    lappend spare_blocks [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  foreach obstruction [$spare_block getObstructions] {
    set box [$obstruction getBBox]
    lappend spare_blocks [list [expr {[$box xMin] - 1}] [expr {[$box yMin] - 1}] [expr {[$box xMax] + 1}] [expr {[$box yMax] + 1}]]
  }
  set core [$spare_block getCoreArea]
  set far [expr {[$core dx] + [$core dy]}]
  set spare_obstacles $spare_blocks
  lappend spare_obstacles \
    [list [expr {[$core xMin] - $far}] [expr {[$core yMin] - $far}] [$core xMin] [expr {[$core yMax] + $far}]] \
    [list [$core xMax] [expr {[$core yMin] - $far}] [expr {[$core xMax] + $far}] [expr {[$core yMax] + $far}]] \
    [list [$core xMin] [expr {[$core yMin] - $far}] [$core xMax] [$core yMin]] \
    [list [$core xMin] [$core yMax] [$core xMax] [expr {[$core yMax] + $far}]]
}

# Obstacles whose inside meets a box, or the segment where the box is flat
proc obstacles_in {x0 y0 x1 y1} {
  set hits {}
  foreach box $::spare_obstacles {
    lassign $box ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      lappend hits $box
    }
  }
  return $hits
}

# Whether a point, in doubled coordinates, lies inside one of the boxes
proc covered {boxes x2 y2} {
  foreach box $boxes {
    lassign $box ox0 oy0 ox1 oy1
    if {2 * $ox0 < $x2 && $x2 < 2 * $ox1 && 2 * $oy0 < $y2 && $y2 < 2 * $oy1} {
      return 1
    }
  }
  return 0
}

# Whether a path from a to b that only moves toward b avoids every obstacle
# The grid lines are the obstacles' edges inside the box between the points, so each grid segment is
# wholly in or out of an obstacle and its midpoint tells which.
proc monotone_clear {ax ay bx by} {
  set hits [obstacles_in [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
  if {![llength $hits]} {
    return 1
  }
  set xs [list $ax $bx]
  set ys [list $ay $by]
  foreach box $hits {
    lassign $box ox0 oy0 ox1 oy1
    foreach x [list $ox0 $ox1] {
      if {$x > min($ax, $bx) && $x < max($ax, $bx)} { lappend xs $x }
    }
    foreach y [list $oy0 $oy1] {
      if {$y > min($ay, $by) && $y < max($ay, $by)} { lappend ys $y }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  if {$bx < $ax} { set xs [lreverse $xs] }
  if {$by < $ay} { set ys [lreverse $ys] }
  set below {}
  set last_y {}
  foreach y $ys {
    set row {}
    set last_x {}
    set index 0
    foreach x $xs {
      set open 0
      if {![covered $hits [expr {2 * $x}] [expr {2 * $y}]]} {
        if {$last_x eq "" && $last_y eq ""} {
          set open 1
        } elseif {$last_x ne "" && [lindex $row end] && ![covered $hits [expr {$x + $last_x}] [expr {2 * $y}]]} {
          set open 1
        } elseif {$last_y ne "" && [lindex $below $index] && ![covered $hits [expr {2 * $x}] [expr {$y + $last_y}]]} {
          set open 1
        }
      }
      lappend row $open
      set last_x $x
      incr index
    }
    set below $row
    set last_y $y
  }
  lindex $below end
}

# Corners of the obstacles, and the shortest paths between them
# A shortest path around rectangles bends only at their corners, and runs straight between two
# corners from which a path that only moves one way is clear.
set spare_corners {}
foreach box $spare_blocks {
  lassign $box ox0 oy0 ox1 oy1
  foreach {x y} [list $ox0 $oy0 $ox1 $oy0 $ox0 $oy1 $ox1 $oy1] {
    if {![covered $spare_obstacles [expr {2 * $x}] [expr {2 * $y}]]} {
      lappend spare_corners [list $x $y]
    }
  }
}
set spare_corners [lsort -unique $spare_corners]
set corner_paths {}
foreach first $spare_corners {
  set row {}
  foreach second $spare_corners {
    lassign $first ax ay
    lassign $second bx by
    lappend row [expr {[monotone_clear $ax $ay $bx $by] ? abs($ax - $bx) + abs($ay - $by) : $spare_unreachable}]
  }
  lappend corner_paths $row
}
set corner_count [llength $spare_corners]
for {set middle 0} {$middle < $corner_count} {incr middle} {
  for {set first 0} {$first < $corner_count} {incr first} {
    for {set second 0} {$second < $corner_count} {incr second} {
      set through [expr {[lindex $corner_paths $first $middle] + [lindex $corner_paths $middle $second]}]
      if {$through < [lindex $corner_paths $first $second]} {
        lset corner_paths $first $second $through
      }
    }
  }
}
if {$spare_around} {
  puts "spares: [llength $spare_blocks] macros and obstructions, [llength $spare_corners] corners to pass"
}

# Move registers that global placement left on a macro or its halo to the nearest free point
# Legalization takes them off, and a point inside an obstacle reaches nothing. The nearest free point
# lies on an obstacle's edge, at the register's x or y or at a corner of two edges.
proc free_point {x y} {
  if {![covered $::spare_obstacles [expr {2 * $x}] [expr {2 * $y}]]} {
    return [list $x $y]
  }
  set xs [list $x]
  set ys [list $y]
  foreach box $::spare_obstacles {
    lassign $box ox0 oy0 ox1 oy1
    lappend xs $ox0 $ox1
    lappend ys $oy0 $oy1
  }
  set best {}
  set best_distance inf
  foreach free_x [lsort -integer -unique $xs] {
    foreach free_y [lsort -integer -unique $ys] {
      set distance [expr {abs($free_x - $x) + abs($free_y - $y)}]
      if {$distance < $best_distance && ![covered $::spare_obstacles [expr {2 * $free_x}] [expr {2 * $free_y}]]} {
        set best [list $free_x $free_y]
        set best_distance $distance
      }
    }
  }
  return $best
}
if {$spare_around} {
  set lifted 0
  set register_points [lmap point $register_points {
    lassign $point x y group_index
    set free [free_point $x $y]
    if {$free ne [list $x $y]} {
      incr lifted
    }
    list {*}$free $group_index
  }]
  puts "spares: $lifted registers on a macro or its halo, measured from the nearest free point"
}

# Corners clear of a point, with their distances, kept for each point
proc corner_links {point} {
  lassign $point x y
  if {[info exists ::spare_links($x,$y)]} {
    return $::spare_links($x,$y)
  }
  set links {}
  set index 0
  foreach corner $::spare_corners {
    lassign $corner cx cy
    if {[monotone_clear $x $y $cx $cy]} {
      lappend links $index [expr {abs($x - $cx) + abs($y - $cy)}]
    }
    incr index
  }
  set ::spare_links($x,$y) $links
}

# Shortest path from every corner to a centre, kept for each centre
proc corner_reach {center} {
  lassign $center x y
  if {[info exists ::spare_reach($x,$y)]} {
    return $::spare_reach($x,$y)
  }
  set links [corner_links $center]
  set reach {}
  foreach paths $::corner_paths {
    set best $::spare_unreachable
    foreach {index distance} $links {
      set best [expr {min($best, [lindex $paths $index] + $distance)}]
    }
    lappend reach $best
  }
  set ::spare_reach($x,$y) $reach
}

# Shortest path from a point to a centre around the obstacles
# Where an obstacle lies between them, a path that moves only one way, if there is one, bends at a
# corner, so the corners give the distance in either case.
proc around_distance {point center} {
  lassign $point px py
  lassign $center cx cy
  if {![llength [obstacles_in [expr {min($px, $cx)}] [expr {min($py, $cy)}] [expr {max($px, $cx)}] [expr {max($py, $cy)}]]]} {
    return [expr {abs($px - $cx) + abs($py - $cy)}]
  }
  set reach [corner_reach $center]
  set best $::spare_unreachable
  foreach {index distance} [corner_links $point] {
    set best [expr {min($best, $distance + [lindex $reach $index])}]
  }
  return $best
}

# Region of a point: the rows south of every macro block, or the channel between two blocks
# Macros that touch make one block.
proc point_region {point} {
  lassign $point x y
  set south [lindex [lsort -integer [lmap box $::spare_blocks {lindex $box 1}]] 0]
  if {$south eq "" || $y < $south} {
    return "south rows"
  }
  set west {}
  set east {}
  foreach box $::spare_blocks block $::spare_block_names {
    lassign $box ox0 oy0 ox1 oy1
    if {$y < $oy0 || $y > $oy1} continue
    if {$ox1 <= $x && ($west eq "" || $ox1 > [lindex $west 0])} { set west [list $ox1 $block] }
    if {$ox0 >= $x && ($east eq "" || $ox0 < [lindex $east 0])} { set east [list $ox0 $block] }
  }
  if {$west eq ""} {
    return "channel west of block [lindex $east 1]"
  }
  if {$east eq ""} {
    return "channel east of block [lindex $west 1]"
  }
  return "channel between blocks [lindex $west 1] and [lindex $east 1]"
}
set spare_block_names {}
if {$spare_seed eq "regions"} {
  set block_names [lsearch -all $spare_blocks *]
  set merged 1
  while {$merged} {
    set merged 0
    foreach first [lsearch -all $spare_blocks *] {
      foreach second [lsearch -all $spare_blocks *] {
        lassign [lindex $spare_blocks $first] ax0 ay0 ax1 ay1
        lassign [lindex $spare_blocks $second] bx0 by0 bx1 by1
        set low [expr {min([lindex $block_names $first], [lindex $block_names $second])}]
        if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 && [lindex $block_names $first] != [lindex $block_names $second]} {
          lset block_names $first $low
          lset block_names $second $low
          set merged 1
        }
      }
    }
  }

  # Number the blocks from the west
  set block_west {}
  foreach box $spare_blocks name $block_names {
    if {![dict exists $block_west $name] || [lindex $box 0] < [dict get $block_west $name]} {
      dict set block_west $name [lindex $box 0]
    }
  }
  set order [lmap entry [lsort -integer -index 1 [lmap name [dict keys $block_west] {list $name [dict get $block_west $name]}]] {
    lindex $entry 0
  }]
  set spare_block_names [lmap name $block_names {expr {[lsearch -exact $order $name] + 1}}]
}

# Free stretches of a row, snapped to its sites
proc free_stretches {row width blocked} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set low [$box yMin]
  set high [$box yMax]
  set cuts {}
  foreach keepout $blocked {
    lassign $keepout x0 y0 x1 y1
    if {$y1 <= $low || $y0 >= $high} continue
    lappend cuts [list $x0 $x1]
  }
  set stretches {}
  set start [$box xMin]
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend stretches [list $start [expr {min($x0, [$box xMax])}]]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend stretches [list $start [$box xMax]]
  }
  set snapped {}
  foreach stretch $stretches {
    lassign $stretch x0 x1
    set x0 [expr {$row_x + int(ceil(double($x0 - $row_x) / $site)) * $site}]
    set x1 [expr {$row_x + int(floor(double($x1 - $row_x) / $site)) * $site}]
    if {$x1 - $x0 >= $width} {
      lappend snapped [list $x0 $x1]
    }
  }
  return $snapped
}

# Start of the run of width in a row nearest to a point
proc free_start {row width center_x blocked} {
  set site [[$row getSite] getWidth]
  set row_x [lindex [$row getOrigin] 0]
  set best {}
  set best_distance inf
  foreach stretch [free_stretches $row $width $blocked] {
    lassign $stretch x0 x1
    set x [expr {$center_x - $width / 2}]
    set x [expr {$row_x + int(round(double($x - $row_x) / $site)) * $site}]
    set x [expr {max($x0, min($x, $x1 - $width))}]
    set distance [expr {abs($x + $width / 2 - $center_x)}]
    if {$distance < $best_distance} {
      set best $x
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Sites where a cluster may stand, every two microns along the free stretches
set candidates {}
set candidate_step [expr {2 * $spare_dbu}]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach stretch [free_stretches $row $cluster_width $blocked] {
    lassign $stretch x0 x1
    for {set x [expr {$x0 + $cluster_width / 2}]} {$x <= $x1 - $cluster_width / 2} {incr x $candidate_step} {
      lappend candidates [list $x $y]
    }
  }
}
if {![llength $candidates]} {
  error "spares: no free site for a cluster of [expr {$cluster_width / double($spare_dbu)}] um"
}
puts "spares: [llength $candidates] candidate sites"

# Free site nearest to a point in a straight line
proc nearest_candidate {point} {
  lindex $::candidates [lindex [nearest_center $point $::candidates straight_distance] 0]
}

# Seed a centre at the site nearest to each group's centroid, or to each region's
# A centroid may fall on a macro, so the seed is the register nearest to it in a straight line.
set centers {}
if {$spare_seed eq "regions"} {
  set seed_sets {}
  foreach point $register_points {
    dict lappend seed_sets [point_region $point] $point
  }
  foreach region [lsort [dict keys $seed_sets]] {
    puts "spares: region '$region' has [llength [dict get $seed_sets $region]] registers"
  }
  set seed_sets [lmap region [lsort [dict keys $seed_sets]] {dict get $seed_sets $region}]
} else {
  set seed_sets {}
  for {set index 0} {$index < [llength $group_names]} {incr index} {
    lappend seed_sets [lsearch -all -inline -integer -index 2 $register_points $index]
  }
}
foreach members $seed_sets {
  if {![llength $members]} continue
  set centroid [list [median [lmap point $members {lindex $point 0}]] [median [lmap point $members {lindex $point 1}]]]
  set seed [lindex [lsort -integer -index 3 [lmap point $members {
    list {*}$point [straight_distance $point $centroid]
  }]] 0]
  lappend centers [nearest_candidate [lrange $seed 0 1]]
}
if {[llength $centers] > $spare_clusters} {
  error "spares: [llength $centers] $spare_seed with registers need more than $spare_clusters clusters"
}

# Add centres at the sites nearest to the farthest registers
# A register whose nearest site already holds a centre is passed over, because a site is only
# reached by registers beyond a keep-out, such as those in a channel.
while {[llength $centers] < $spare_clusters} {
  set ranked [lsort -integer -decreasing -index 1 [lmap point $register_points {
    list $point [lindex [nearest_center $point $centers] 1]
  }]]
  set added 0
  foreach entry $ranked {
    set site [nearest_candidate [lrange [lindex $entry 0] 0 1]]
    if {[lindex [nearest_center $site $centers] 1] > 4 * $spare_dbu} {
      lappend centers $site
      set added 1
      break
    }
  }
  if {!$added} {
    error "spares: no site for cluster [llength $centers] away from the others"
  }
}
set seeded_centers $centers
set seeded_worst [lindex [farthest_register $register_points $centers] 1]

# Move each centre to the site nearest to the median of its registers
for {set round 0} {$round < 12} {incr round} {
  set members [lrepeat [llength $centers] {}]
  foreach point $register_points {
    set index [lindex [nearest_center $point $centers] 0]
    lset members $index [linsert [lindex $members $index] end $point]
  }
  set moved {}
  foreach center $centers cluster_points $members {
    if {![llength $cluster_points]} {
      lappend moved $center
      continue
    }
    lappend moved [nearest_candidate [list [median [lmap point $cluster_points {lindex $point 0}]] \
      [median [lmap point $cluster_points {lindex $point 1}]]]]
  }
  set centers $moved
}
set moved_worst [lindex [farthest_register $register_points $centers] 1]

# Keep the medians unless they leave a register farther out than the seeds
if {$moved_worst > $seeded_worst} {
  set centers $seeded_centers
}

# Pull one of the three centres nearest to the farthest register toward it while that brings the far
# registers closer and leaves none farther out
# The medians serve the bulk of the registers, and the bound is set by the outliers. Two registers
# often lie equally far from different centres, so a move is judged by a cost that weighs each
# distance to the fourth power, and kept only if the farthest distance does not grow.
lassign [spread_cost $register_points $centers] pulled_worst pulled_cost
for {set round 0} {$round < 60} {incr round} {
  set worst [lindex [farthest_register $register_points $centers] 0]
  set ranked [lsort -integer -index 1 [lmap center $centers {list $center [spare_distance $worst $center]}]]
  set best {}
  set best_cost $pulled_cost
  set best_worst $pulled_worst
  set trials {}
  foreach entry [lrange $ranked 0 2] {
    set center [lindex $entry 0]
    set index [lsearch -exact $centers $center]
    foreach fraction {0.1 0.2 0.3 0.4 0.5 0.6 0.7 0.8} {
      lappend trials $index [list [expr {[lindex $center 0] + int($fraction * ([lindex $worst 0] - [lindex $center 0]))}] \
        [expr {[lindex $center 1] + int($fraction * ([lindex $worst 1] - [lindex $center 1]))}]]
    }
  }

  # Also step the nearest centre 1 and 3 um in each of eight directions
  set center [lindex $ranked 0 0]
  set index [lsearch -exact $centers $center]
  foreach step {1 3} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      lappend trials $index [list [expr {[lindex $center 0] + $dx * $step * $spare_dbu}] \
        [expr {[lindex $center 1] + $dy * $step * $spare_dbu}]]
    }
  }
  foreach {index point} $trials {
    set trial [lreplace $centers $index $index [nearest_candidate $point]]
    if {$trial eq $centers} continue
    lassign [spread_cost $register_points $trial] trial_worst trial_cost
    if {$trial_cost < $best_cost && $trial_worst <= $pulled_worst} {
      set best $trial
      set best_cost $trial_cost
      set best_worst $trial_worst
    }
  }
  if {![llength $best]} break
  set centers $best
  set pulled_cost $best_cost
  set pulled_worst $best_worst
}
puts [format "spares: farthest register %.2f um from a centre (seeds %.2f um, medians %.2f um, pulled %.2f um)" \
  [expr {$pulled_worst / double($spare_dbu)}] [expr {$seeded_worst / double($spare_dbu)}] \
  [expr {$moved_worst / double($spare_dbu)}] [expr {$pulled_worst / double($spare_dbu)}]]

# Group each cluster serves: the group of most of its registers
# A group that no cluster serves then takes the cluster that holds most of its registers, if
# that cluster's own group has another one.
set cluster_counts [lrepeat [llength $centers] [lrepeat [llength $group_names] 0]]
foreach point $register_points {
  set index [lindex [nearest_center $point $centers] 0]
  set group_index [lindex $point 2]
  lset cluster_counts $index $group_index [expr {[lindex $cluster_counts $index $group_index] + 1}]
}
set cluster_groups [lmap counts $cluster_counts {
  lindex [lsort -integer -decreasing -index 1 [lmap index [lsearch -all $group_names *] count $counts {list $index $count}]] 0 0
}]
for {set group_index 0} {$group_index < [llength $group_names]} {incr group_index} {
  if {$group_index in $cluster_groups || ![lindex $group_counts $group_index]} continue
  set best -1
  set best_count 0
  set index 0
  foreach counts $cluster_counts owner $cluster_groups {
    set count [lindex $counts $group_index]
    if {$count > $best_count && [llength [lsearch -all $cluster_groups $owner]] > 1} {
      set best $index
      set best_count $count
    }
    incr index
  }
  if {$best >= 0} {
    lset cluster_groups $best $group_index
  }
}
set cluster_groups [lmap group_index $cluster_groups {lindex $group_names $group_index}]

# Place and connect each cluster
set rows [$spare_block getRows]
set manifest [open $block_dir/spares.csv w]
puts $manifest "name,master,kind,cluster,x_um,y_um,orient,group"
set spare_count 0
set spare_area 0
set cluster 0
foreach center $centers group $cluster_groups {
  lassign $center center_x center_y

  # Take the free run nearest to the centre
  set best_row {}
  set best_x {}
  set best_distance inf
  foreach row $rows {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
    if {$dy >= $best_distance} continue
    lassign [free_start $row $cluster_width $center_x $blocked] x dx
    if {$x eq ""} continue
    if {$dx + $dy < $best_distance} {
      set best_row $row
      set best_x $x
      set best_distance [expr {$dx + $dy}]
    }
  }
  if {$best_row eq ""} {
    error "spares: no free run of [expr {$cluster_width / double($spare_dbu)}] um for cluster $cluster"
  }
  set y [[$best_row getBBox] yMin]
  set orient [$best_row getOrient]
  set tag [format %02d $cluster]
  set x $best_x
  set tie_nets {}
  set kind_counts {}
  set ties_made 0
  foreach cell $row_cells {
    lassign $cell kind master
    if {$kind eq "tie"} {
      set name spare_${tag}_tie_$ties_made
      set net [odb::dbNet_create $spare_block spare_${tag}_zero_$ties_made]
      incr ties_made
    } else {
      set index [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
      dict set kind_counts $kind [expr {$index + 1}]
      set name spare_${tag}_${kind}_$index
    }
    set instance [odb::dbInst_create $spare_block $master $name]
    $instance setOrient $orient
    $instance setLocation $x $y
    $instance setPlacementStatus FIRM
    foreach iterm [$instance getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect [$spare_block findNet VDD] }
        GROUND { $iterm connect [$spare_block findNet VSS] }
        default {
          if {$kind eq "tie"} {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
          } elseif {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
      }
    }
    lappend blocked [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    puts $manifest [format "%s,%s,%s,%d,%.3f,%.3f,%s,%s" $name [$master getName] $kind $cluster \
      [expr {$x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] $orient $group]
    incr spare_count
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    set x [expr {$x + [$master getWidth]}]
  }
  puts [format "spares: cluster %s at %.3f %.3f um, %.2f um from its centre, serving the %s%s" $tag \
    [expr {$best_x / double($spare_dbu)}] [expr {$y / double($spare_dbu)}] [expr {$best_distance / double($spare_dbu)}] $group \
    [expr {$spare_seed eq "regions" ? ", in the [point_region $center]" : ""}]]
  incr cluster
}
close $manifest
puts [format "spares: %d cells in %d clusters, %.2f um2" $spare_count $cluster \
  [expr {$spare_area / double($spare_dbu) / $spare_dbu}]]

puts "spares: [protect_spares] gates and tie cells kept from repair"
