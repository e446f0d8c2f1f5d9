# lke_top floorplan

source flow/common/setup.tcl

# Read the netlist
read_verilog $block_dir/synth.v
link_design $block
read_constraints $env(SDC_FILE)

source flow/common/scan_swap.tcl

# measure the bank
set bank_master [[ord::get_db] findMaster lke_bank]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
puts "lke_top: bank $bank_width x $bank_height um"

# read the level's plan
# Both tops take their column count, channels, notch, pin channel and bank table from one file.
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/lke_top/floorplans.json]
set plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel
set columns [dict get $plan columns]
set channels [dict get $plan channels_um]
set pin_channel [dict get $plan pin_channel]
set notch_columns [dict get $plan notch_columns]
if {[llength $channels] != $columns - 1} {
  error "lke_top floorplan: $columns columns need [expr {$columns - 1}] channels, not [llength $channels]"
}
set east_columns {}
for {set column [expr {$pin_channel + 1}]} {$column < $columns} {incr column} {
  lappend east_columns $column
}
if {$notch_columns ne $east_columns} {
  error "lke_top floorplan: the notch must take the columns east of the pin channel $pin_channel, not $notch_columns"
}

# Column origins stay on a 0.432 um grid, the common step of the site (0.054)
# and the M3 and M5 tracks. The macro placer then puts each bank's pins on
# track, which moves an MY copy 0.018 um west of its column.
# The pin channel is wider because the acquire and release pins and their
# repeaters stand in it.
# A step that is already a whole number of grid steps is kept, despite rounding in the division.
set column_grid 0.432
set column_x {0.0}
foreach gap $channels {
  set step [expr {ceil(($bank_width + $gap) / $column_grid - 1e-6) * $column_grid}]
  lappend column_x [expr {[lindex $column_x end] + $step}]
}
set die_width [expr {[lindex $column_x end] + $bank_width}]

# Rows are 0.27 um. The spine band is rounded up so that the north row ends on the die edge.
set spine_height [dict get $plan spine_um]
set die_height [expr {ceil((2 * $bank_height + $spine_height) / 0.27) * 0.27}]
set spine_low $bank_height
set spine_high [expr {$die_height - $bank_height}]

# The action unit's notch takes the south row east of the pin channel.
set notch_x [lindex $column_x [lindex $notch_columns 0]]
set notch_y $spine_low
puts [format "lke_top: %s, %d columns, die %.3f x %.3f um, notch from (%.3f, 0) to (%.3f, %.3f)" \
  $level $columns $die_width $die_height $notch_x $die_width $notch_y]

# draw the L
# The rows stop one row short of the notch and 0.432 um west of it, so that no
# rail or cell touches the action unit.
set die [list 0 0 $notch_x 0 $notch_x $notch_y $die_width $notch_y $die_width $die_height 0 $die_height]
set core_x [expr {$notch_x - $column_grid}]
set core_y [expr {$notch_y + 0.27}]
set core [list 0 0 $core_x 0 $core_x $core_y $die_width $core_y $die_width $die_height 0 $die_height]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/lke_top/rc.tcl

# keep the notch free
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  create_obstruction -region [list $notch_x 0 $die_width $notch_y] -layer [$layer getName]
}
create_blockage -region [list $notch_x 0 $die_width $notch_y]

# place the banks
# Each bank has its pins on its south edge, so the north row keeps R0 and the
# south row is mirrored about the x axis to face the spine. A bank mirrored
# about the y axis has its pin field mirror that of its neighbour across their channel.
foreach entry [dict get $plan banks] {
  lassign $entry name column row orientation
  if {$orientation ni {R0 MX MY} || ($row eq "south") != ($orientation eq "MX")} {
    error "lke_top floorplan: $name in the $row row cannot take $orientation"
  }
  if {$row eq "south" && $column in $notch_columns} {
    error "lke_top floorplan: $name would stand in the notch"
  }
  set x [lindex $column_x $column]
  set y [expr {$row eq "north" ? $spine_high : 0.0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  puts [format "lke_top: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" [$instance getName] [$instance getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# place taps
# Rows in the channels keep 1 um from the banks so that taps fit beside them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.0 -halo_width_y 1.08

# keep the plain channels free of logic where the plan asks for it
# Cells that spill from the spine into a narrow channel between two banks leave the channel only a
# tap row, so the channels beside the banks take taps alone and the logic stays in the spine band.
if {[dict exists $plan plain_channels_blocked] && [dict get $plan plain_channels_blocked]} {
  set bank_boxes {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    lappend bank_boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  set blocked_channels 0
  foreach west $bank_boxes {
    foreach east $bank_boxes {
      lassign $west west_x0 west_y0 west_x1 west_y1
      lassign $east east_x0 east_y0 east_x1 east_y1
      if {$east_x0 <= $west_x1 || abs($east_y0 - $west_y0) > 0.01 || $east_x0 - $west_x1 > 12.0} continue
      if {$west_x1 < $notch_x && $east_x0 >= $notch_x - $column_grid} continue

      # leave the taps at the rows' ends outside the blockage, which may hold no fixed cell
      set middle [expr {($west_x1 + $east_x0) / 2.0}]
      set free_x0 $west_x1
      set free_x1 $east_x0
      foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$instance getBBox]
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        if {$x1 <= $west_x1 || $x0 >= $east_x0 || $y0 < $west_y0 || $y0 >= $west_y1} continue
        if {$x0 < $middle} {
          set free_x0 [expr {max($free_x0, $x1)}]
        } else {
          set free_x1 [expr {min($free_x1, $x0)}]
        }
      }
      create_blockage -region [list $free_x0 $west_y0 $free_x1 $west_y1]
      incr blocked_channels
    }
  }
  puts "lke_top: $blocked_channels plain channels kept for taps"
}

# build the power grid
source flow/lke_top/pdn.tcl

# place the pins
# Each port's bits stand together in bit order, and the ports follow the data flow along
# their edge: requests in, ready back, responses out. The acquire ports take the north end
# and the release ports the south end of the pin channel, on every second M3 track. The
# west edge takes the AXI4-Lite slave, the clocks, the resets and scan on every second M4
# track, with clk at the middle of the spine band, where its tree starts. Where a
# supply via stack stands at the edge, the pin placer moves a pin three tracks
# aside, which keeps the order.
set chip_block [ord::get_db_block]
proc port_bits {block ports} {
  set pins {}
  foreach port $ports {
    set bits [lmap bterm [$block getBTerms] {
      if {![regexp "^$port\\\[(\\d+)\\\]\$|^$port\$" [$bterm getName] -> index]} continue
      list [expr {$index eq "" ? 0 : $index}] [$bterm getName]
    }]
    if {![llength $bits]} {
      error "pin order: no port $port"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}
proc stream_ports {prefix} {
  lmap field {req_valid req_data req_ready rsp_valid rsp_data} { string cat $prefix _ $field }
}
set north_pins [port_bits $chip_block [concat [stream_ports acq0] [stream_ports acq1]]]
set south_pins [port_bits $chip_block [concat [stream_ports rel0] [stream_ports rel1]]]
set axi_ports {
  s_axi_awvalid s_axi_awready s_axi_awaddr
  s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
  s_axi_bvalid s_axi_bready s_axi_bresp
  s_axi_arvalid s_axi_arready s_axi_araddr
  s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
}
set west_low_pins [port_bits $chip_block [concat $axi_ports axi_clk]]
set west_high_pins [port_bits $chip_block {rst_n axi_rst_n scan_en scan_in scan_out}]

# Check that the order names every signal port once
set ordered [concat $north_pins $south_pins $west_low_pins clk $west_high_pins]
set signal_ports [lmap bterm [$chip_block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $ordered] ne [lsort $signal_ports] || [llength [lsort -unique $ordered]] != [llength $ordered]} {
  error "pin order names [llength $ordered] pins for [llength $signal_ports] signal ports"
}

# Pin positions in database units, on every second track of the pin's layer
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc track_positions {count middle offset pitch} {
  global dbu
  set step [expr {2 * $pitch}]
  set first [expr {$offset + round(($middle * $dbu - $offset - ($count - 1) * $step / 2.0) / $pitch) * $pitch}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {($first + $index * $step) / double($dbu)}]
  }
  return $positions
}

# Place the acquire and release pins, centred in the channel
set slot_middle [expr {([lindex $column_x $pin_channel] + $bank_width + $notch_x) / 2.0}]
foreach {edge pins y} [list north $north_pins $die_height south $south_pins 0.0] {
  set positions [track_positions [llength $pins] $slot_middle 9 36]
  foreach pin $pins x $positions {
    place_pin -pin_name $pin -layer M3 -location [list $x $y] -force_to_die_boundary
  }
  puts [format "lke_top: %d pins on the %s edge, M3 from x %.3f to %.3f um" [llength $pins] $edge \
    [lindex $positions 0] [lindex $positions end]]
}

# Place the west pins around clk, which takes the middle of the spine band
set west_order [concat $west_low_pins clk $west_high_pins]
set clock_index [llength $west_low_pins]
set spine_middle [expr {($spine_low + $spine_high) / 2.0}]
set middle [expr {$spine_middle + (([llength $west_order] - 1) / 2.0 - $clock_index) * 0.096}]
set positions [track_positions [llength $west_order] $middle 12 48]
foreach pin $west_order y $positions {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -force_to_die_boundary
}
puts [format "lke_top: %d pins on the west edge, M4 from y %.3f to %.3f um, clk at %.3f um" \
  [llength $west_order] [lindex $positions 0] [lindex $positions end] [lindex $positions $clock_index]]

report_design_area
save_stage
run_hooks
