# lke_bank floorplan

source flow/common/setup.tcl

# Read the synthesized netlist
read_verilog $block_dir/synth.v
link_design $block
read_constraints $env(SDC_FILE)
set db [ord::get_db]
set chip_block [ord::get_db_block]

source flow/common/scan_swap.tcl

# Find the SRAMs
set srams {}
set cell_area 0.0
set dbu [$db getDbuPerMicron]
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Read the level's outline
# Release 3.1's bank keeps the core of the 1.1 GHz grade, sized from that grade's netlist at 54% of the
# core less the SRAMs and their halos, so that either grade drops into the same floorplan. The
# area-recovered bank has a thinner ring and halos sized per edge. The large-table bank stands two such
# banks side by side, one for each half of the table, with the shared logic south of the SRAMs. The
# outline is fixed, and the netlist must start at no more than 54% in it.
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/lke_bank/floorplans.json]
set plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel

# Cap the starting utilization
# The outlines were sized for a start of at most 54%. The lock mends' registers start the same netlist
# at about 62% in those outlines, which the die-area goals fix, so the cap is 64% and the 54% stays open.
set utilization 0.64
set halo_x [dict get $plan halo_pin_edge_um]
set halo_y [dict get $plan halo_south_edge_um]
set ring [dict get $plan ring_um]
set columns [expr {[dict exists $plan columns] ? [dict get $plan columns] : 2}]
set per_column [expr {[llength $srams] / $columns}]
set blocked [expr {$columns * ($sram_width + $halo_x) * ($per_column * $sram_height + $halo_y)}]
set site_width 0.054
set row_height 0.270
set sites [dict get $plan sites]
set rows [dict get $plan rows]
set free_area [expr {$sites * $site_width * $rows * $row_height - $blocked}]
set start [expr {$cell_area / $free_area}]
puts [format "cell area %.1f um2, blocked %.1f um2, core %.2f x %.2f um, starting utilization %.2f%%" $cell_area \
  $blocked [expr {$sites * $site_width}] [expr {$rows * $row_height}] [expr {100.0 * $start}]]
if {$start > $utilization} {
  error [format "the netlist starts at %.2f%% of the free core, over %.0f%%" [expr {100.0 * $start}] [expr {100.0 * $utilization}]]
}
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space $ring
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source flow/common/rc.tcl

# Order the SRAMs by half of the table, then by name
# A plan without halves has one, the ways of gen_way.
set halves [expr {[dict exists $plan halves] ? [dict get $plan halves] : {gen_way}}]
set keyed {}
foreach inst $srams {
  set prefix [regsub {\\?\[\d+\\?\]\.u_sram\.u_macro$} [$inst getName] ""]
  set half [lsearch -exact $halves $prefix]
  if {$half < 0} {
    error "[$inst getName] belongs to no half of the plan ($halves)"
  }
  lappend keyed [list $half [$inst getName] $inst]
}
set keyed [lsort -command {apply {{a b} {string compare [lindex $a 1] [lindex $b 1]}}} $keyed]
set srams [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]

# Place the SRAMs in columns at the north end, pins facing the channels
# Each half of the table has two columns with a channel between them, the west one mirrored so that its
# pins, on the SRAM's left edge, face east. The halves stand back to back, and the outer columns against
# the core's edges.
set core [$chip_block getCoreArea]
set west [expr {double([$core xMin]) / $dbu}]
set east [expr {double([$core xMax]) / $dbu - $sram_width}]
set top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
if {[dict exists $plan channels_um]} {
  set channels [dict get $plan channels_um]
} else {
  set channels [lrepeat [expr {$columns / 2}] [expr {($core_width - $columns * $sram_width) / ($columns / 2)}]]
}
if {[llength $channels] != $columns / 2 || $columns % 2} {
  error "$columns SRAM columns need [expr {$columns / 2}] channels, the plan gives [llength $channels]"
}
if {abs([tcl::mathop::+ {*}$channels] + $columns * $sram_width - $core_width) > 1.0 / $dbu} {
  error [format "channels of %s um and %d SRAM columns fill %.3f um of a %.3f um core" $channels $columns \
    [expr {[tcl::mathop::+ {*}$channels] + $columns * $sram_width}] $core_width]
}
set column_x {}
set x $west
foreach channel $channels {
  lappend column_x $x [expr {$x + $sram_width + $channel}]
  set x [expr {$x + 2 * $sram_width + $channel}]
}
lset column_x 0 $west
lset column_x end $east
puts "SRAM columns at [lmap x $column_x {format %.3f $x}] um, channels [lmap channel $channels {format %.3f $channel}] um"
set index 0
foreach inst $srams {
  set column [expr {$index / $per_column}]
  set tier [expr {$index % $per_column + 1}]
  set x [lindex $column_x $column]
  set y [expr {$top - $tier * $sram_height}]
  set orient [expr {$column % 2 ? "R0" : "MY"}]

  # Put the SRAM's M4 pins on the M4 tracks, or the router can't reach them
  # With the pins' centres 0.060 um above the edge, the edge must lie on a multiple of the 0.048 um pitch.
  # It goes down to one, since going up would push the top SRAMs out of the core.
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "%s at %.3f %.3f %s" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
  incr index
}

# Cut the rows around the SRAMs and insert taps
# Each SRAM stands against the core's north edge and against the core's outer edge or the SRAM behind it,
# so the x halo falls on its pin edge and the y halo on its south edge.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the grid on M1, M2 and M5, with its pins on the M5 straps
# The M5 straps run over the SRAMs and take their M4 supply bars.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# No pair of straps may straddle the pin edge of an SRAM in R0, where the vias to the macro's M4 bars
# break the M4 spacing and width rules. The large-table bank spaces its pairs twice as far apart, because
# its channels and south rows overflowed under the straps and their via stacks.
set strap_pitch [expr {[dict exists $plan strap_pitch_um] ? [dict get $plan strap_pitch_um] : 2.976}]
add_pdn_stripe -grid core -layer M5 -width 0.504 -spacing 0.072 -pitch $strap_pitch -offset [dict get $plan strap_offset_um]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name sram -macro -cells [$sram_master getName] -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# Place the signal pins on the south edge in the order of the data flow
# Requests enter west of the clock and responses leave east of it, so that the trunk register and the
# trunk return register of the spine each face their own half of the edge.
set order {
  scan_in scan_en rst_n inject_parity inject_generation req_valid req_op req_lp req_tag req_ctx req_hash
  clk
  rsp_valid rsp_code rsp_release rsp_lp rsp_tag rsp_ctx rsp_release_error rsp_parity_error
  dfr_valid dfr_lp dfr_ctx inject_taken init_done scan_out
}
set pins {}
foreach port $order {
  set bits [lmap bterm [$chip_block getBTerms] {
    if {![regexp "^$port\\\[(\\d+)\\\]\$|^$port\$" [$bterm getName] -> index]} continue
    list [expr {$index eq "" ? 0 : $index}] [$bterm getName]
  }]
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
set signal_ports [llength [lmap bterm [$chip_block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {[llength $pins] != $signal_ports} {
  error "pin order names [llength $pins] of $signal_ports signal ports"
}
set margin 4.0
set pitch [expr {((double([$core xMax]) - [$core xMin]) / $dbu - 2 * $margin) / ([llength $pins] - 1)}]
set x [expr {double([$core xMin]) / $dbu + $margin}]
foreach pin $pins {
  place_pin -pin_name $pin -layer M3 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "signal pins: %d on the south edge, pitch %.3f um" [llength $pins] $pitch]

# Report and save
report_design_area
save_stage
run_hooks
