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

# Column origins stay on a 0.432 um grid, the common step of the site (0.054)
# and the M3 and M5 tracks, so every bank and its mirror land on track.
# The channel between c2 and c3 is wider because the acquire and release pins
# and their repeaters stand in it.
set column_grid 0.432
set channel 6.0
set pin_channel 10.0
set column_x {0.0}
foreach gap [list $channel $channel $pin_channel $channel] {
  set step [expr {ceil(($bank_width + $gap) / $column_grid) * $column_grid}]
  lappend column_x [expr {[lindex $column_x end] + $step}]
}
set die_width [expr {[lindex $column_x 4] + $bank_width}]

# Rows are 0.27 um. The spine band is rounded up so that the north row ends on the die edge.
set spine_height 30.0
set die_height [expr {ceil((2 * $bank_height + $spine_height) / 0.27) * 0.27}]
set spine_low $bank_height
set spine_high [expr {$die_height - $bank_height}]

# The action unit's notch takes the south row of c3 and c4.
set notch_x [lindex $column_x 3]
set notch_y $spine_low
puts [format "lke_top: die %.3f x %.3f um, notch from (%.3f, 0) to (%.3f, %.3f)" \
  $die_width $die_height $notch_x $die_width $notch_y]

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
# south row is mirrored about the x axis to face the spine. Bank 7 is mirrored
# about the y axis, so that its pin field mirrors that of bank 6 across their channel.
set bank_plan {
  u_bank0 0 north R0
  u_bank1 0 south MX
  u_bank2 1 north R0
  u_bank3 1 south MX
  u_bank4 2 north R0
  u_bank5 2 south MX
  u_bank6 3 north R0
  u_bank7 4 north MY
}
foreach {name column row orientation} $bank_plan {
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

# build the power grid
source flow/lke_top/pdn.tcl

# place the pins
# Acquire pins face north and release pins face south in the c2/c3 channel,
# the rest enter the spine band from the west. Inner notch edges get none.
set pin_low [expr {[lindex $column_x 2] + $bank_width + 0.5}]
set pin_high [expr {$notch_x - 0.5}]
set west_low [expr {$spine_low + 1.0}]
set west_high [expr {$spine_high - 1.0}]
set acquire_pins [get_ports {acq*}]
set release_pins [get_ports {rel*}]
set west_pins [get_ports {s_axi_* clk axi_clk rst_n axi_rst_n scan_*}]
set_io_pin_constraint -pin_names $acquire_pins -region top:$pin_low-$pin_high
set_io_pin_constraint -pin_names $release_pins -region bottom:$pin_low-$pin_high
set_io_pin_constraint -pin_names $west_pins -region left:$west_low-$west_high
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7}

report_design_area
save_stage
run_hooks
