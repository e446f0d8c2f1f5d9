# lke_top early static drop

source flow/common/setup.tcl

set chip_block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set folder [expr {[info exists ::env(IR_FOLDER)] ? $::env(IR_FOLDER) : "$block_dir/ir"}]
file mkdir $folder

# set the kit's resistances
# Sheet resistance in ohms a square and via resistance in ohms a cut. The kit gives
# M8 and M9 none, so they take the value of M7.
set sheet {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401}
set cut {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} [dict merge $sheet $cut] {
  [$tech findLayer $name] setResistance $ohms
}

# The typical corner's supply is the reference of the drop limit.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# measure the L
set die [$chip_block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch_box {}
foreach obstruction [$chip_block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M9"} continue
  set notch_box [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
}
lassign $notch_box notch_x0 notch_y0 notch_x1 notch_y1
set outline_area [expr {$die_width * $die_height - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]

# estimate the power
# The engine draws about 3.5 W/mm2 in its logic, and each SRAM 3 mW. A bank takes
# its four SRAMs and its logic area's share, and the rest of the L goes to the spine.
set density 3.5e-6
set sram_power 3e-3
set sram [[ord::get_db] findMaster fakeregfile_128x64]
set sram_area [expr {[ord::dbu_to_microns [$sram getWidth]] * [ord::dbu_to_microns [$sram getHeight]]}]
set bank_area 0.0
set bank_power 0.0
foreach instance [$chip_block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set master [$instance getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set power [expr {4 * $sram_power + $density * ($area - 4 * $sram_area)}]
  set_pdnsim_inst_power -inst [$instance getName] -power $power
  set bank_area [expr {$bank_area + $area}]
  set bank_power [expr {$bank_power + $power}]
}
set spine_power [expr {$density * ($outline_area - $bank_area)}]

# spread the spine's share
# Before placement only the taps stand in the rows, so each takes its row's share.
# Once the cells are placed, each cell takes a share by its area.
set placed {}
set unplaced 0
foreach instance [$chip_block getInsts] {
  if {[[$instance getMaster] isBlock]} continue
  if {[$instance isPlaced]} { lappend placed $instance } else { incr unplaced }
}
set weight {}
if {$unplaced > [llength $placed]} {
  set row_area {}
  foreach row [$chip_block getRows] {
    set box [$row getBBox]
    dict set row_area [$box yMin] [$box xMin] [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    dict set row_end [$box yMin] [$box xMin] [$box xMax]
  }
  set members {}
  foreach instance $placed {
    lassign [$instance getLocation] x y
    dict for {start end} [dict get $row_end $y] {
      if {$x >= $start && $x < $end} { dict lappend members "$y $start" $instance }
    }
  }
  dict for {key cells} $members {
    set share [expr {[dict get $row_area {*}$key] / [llength $cells]}]
    foreach instance $cells { dict set weight [$instance getName] $share }
  }
} else {
  foreach instance $placed {
    set master [$instance getMaster]
    dict set weight [$instance getName] [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
set total_weight [tcl::mathop::+ {*}[dict values $weight]]
dict for {name share} $weight {
  set_pdnsim_inst_power -inst $name -power [expr {$spine_power * $share / $total_weight}]
}
puts [format "lke_top ir: L %.0f um2, banks %.1f mW, spine %.1f mW over %d cells, total %.1f mW" \
  $outline_area [expr {$bank_power * 1e3}] [expr {$spine_power * 1e3}] [dict size $weight] \
  [expr {($bank_power + $spine_power) * 1e3}]]

# lay out the bumps
# Bumps sit on a square array over the L, power and ground alternating like a
# chess board, and none lies over the notch.
set bump_pitch [expr {[info exists ::env(IR_BUMP_PITCH)] ? $::env(IR_BUMP_PITCH) : 30.0}]
set bump_size 16.0
set half [expr {$bump_size / 2}]
# The spine band lies in the middle of the die, and one bump row runs along it
# to feed the spine over the notch.
set spine_middle [expr {$die_height / 2}]
set columns [expr {int(floor(($die_width - $bump_size) / $bump_pitch)) + 1}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {fmod($spine_middle - $half, $bump_pitch) + $half}]
set rows [expr {int(floor(($die_height - $half - $y_start) / $bump_pitch)) + 1}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x_start + $column * $bump_pitch}]
    set y [expr {$y_start + $row * $bump_pitch}]
    if {$x + $half > $notch_x0 && $y - $half < $notch_y1} continue
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list [format "%s%d%d" [string index $net 1] $row $column] $net $x $y]
  }
}

# find the feed points
# A bump feeds its net where that net's M8 and M9 straps cross under the pad.
proc straps {net layer} {
  set found {}
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend found [lmap edge {xMin yMin xMax yMax} { ord::dbu_to_microns [$box $edge] }]
    }
  }
  return $found
}
set feeds {}
foreach bump $bumps {
  lassign $bump name net x y
  set points {}
  foreach vertical [straps $net M9] {
    lassign $vertical vx0 vy0 vx1 vy1
    set fx [expr {($vx0 + $vx1) / 2}]
    if {abs($fx - $x) > $half} continue
    foreach horizontal [straps $net M8] {
      lassign $horizontal hx0 hy0 hx1 hy1
      set fy [expr {($hy0 + $hy1) / 2}]
      if {abs($fy - $y) > $half || $fx < $hx0 || $fx > $hx1 || $fy < $vy0 || $fy > $vy1} continue
      lappend points [list $fx $fy]
    }
  }
  if {![llength $points]} { error "lke_top ir: bump $name has no $net strap crossing under it" }
  dict set feeds $name $points
}

# write the bump map and the sources
set map [open $folder/bumps.csv w]
puts $map "bump,net,x_um,y_um,feed_points"
set toml [open $folder/sources.toml w]
foreach net {VDD VSS} {
  set vsrc [open $folder/$net.vsrc w]
  set entries {}
  foreach bump $bumps {
    lassign $bump name bump_net x y
    if {$bump_net ne $net} continue
    puts $map [format "%s,%s,%.3f,%.3f,%d" $name $net $x $y [llength [dict get $feeds $name]]]
    foreach point [dict get $feeds $name] {
      lassign $point fx fy
      puts $vsrc [format "%.3f,%.3f,1.6,%.3f" $fx $fy [expr {$net eq "VDD" ? $supply : 0.0}]]
      lappend entries [format {["M9", %.3f, %.3f]} $fx $fy]
    }
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $map
close $toml
puts [format "lke_top ir: %d bumps at %.1f um pitch, %d columns by %d rows" [llength $bumps] $bump_pitch $columns $rows]

# find the east end of the north arm
# It is the easternmost bank column with the spine beneath it, over the notch's east end.
set east_x 0.0
foreach instance [$chip_block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set east_x [expr {max($east_x, [ord::dbu_to_microns [[$instance getBBox] xMin]])}]
}

# solve each rail
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv \
    -error_file $folder/$net.errors.txt
  set reference [expr {$net eq "VDD" ? $supply : 0.0}]
  set worst 0.0
  set worst_bank 0.0
  set worst_east 0.0
  set stream [open $folder/$net.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $reference)}]
    if {$drop > $worst} { set worst $drop ; set where [lrange $fields 0 4] }
    if {[string match u_bank* [lindex $fields 0]] && $drop > $worst_bank} { set worst_bank $drop }
    if {[lindex $fields 3] >= $east_x && [lindex $fields 4] >= $notch_y1 && $drop > $worst_east} {
      set worst_east $drop
      set where_east [lrange $fields 0 4]
    }
  }
  close $stream
  puts [format "lke_top ir: %s worst drop %.2f mV (%.2f%%) at %s, banks %.2f mV (%.2f%%)" $net \
    [expr {$worst * 1e3}] [expr {100 * $worst / $supply}] $where \
    [expr {$worst_bank * 1e3}] [expr {100 * $worst_bank / $supply}]]
  puts [format "lke_top ir: %s east end of the north arm (x from %.3f um) worst drop %.2f mV (%.2f%%) at %s" $net \
    $east_x [expr {$worst_east * 1e3}] [expr {100 * $worst_east / $supply}] $where_east]
}
