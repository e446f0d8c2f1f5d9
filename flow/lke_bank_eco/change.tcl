# Longer expiry of lost ways on the routed bank

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
source flow/eco/spares.tcl

# Time the start with the wires that its own layout extracted
foreach scene [lsort -unique [list $corner $hold_corner]] {
  read_spef -corner $scene $env(START_SPEF)
}
report_corners
file rename -force $report_dir/change.timing.rpt $report_dir/change.start.timing.rpt

# Find the prescaler and the registers that count periods
set prescale [registers_of period_prescale]
set counters [concat [registers_of period_count] [registers_of period_high_before]]
set reset_register [register_of reset_pin_n]
puts "eco: [llength $prescale] prescale bits, [llength $counters] period registers"

# Find the period enable: the net nearest the period registers through which the prescaler reaches all of them
set prescale_outputs [lmap register $prescale {[pin_net $register QN] getName}]
set common ""
foreach register $counters {
  set nets [dict keys [fanin_nets [pin_net $register D]]]
  set common [expr {$common eq "" ? $nets : [lmap name $common {expr {$name in $nets ? $name : [continue]}}]}]
}
set candidates {}
foreach name $common {
  set cone [dict keys [fanin_nets [$chip_block findNet $name]]]
  foreach output $prescale_outputs {
    if {$output in $cone} {
      lappend candidates $name
      break
    }
  }
}
set nearest {}
foreach name $candidates {
  set inside 0
  foreach other $candidates {
    if {$other ne $name && $name in [dict keys [fanin_nets [$chip_block findNet $other]]]} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend nearest $name
  }
}
if {[llength $nearest] != 1} {
  error "the period enable is not one net: $nearest"
}
set hold [$chip_block findNet [lindex $nearest 0]]
puts "eco: period enable [$hold getName], [llength [$hold getITerms]] pins"

# Check that the net holds the period registers: low when the prescaler is at its last count or in reset
# Every count of the prescaler is tried, in and out of reset. QN of a register is its complement.
set reset_output [[pin_net $reset_register QN] getName]
set width [llength $prescale]
for {set count 0} {$count < (1 << $width)} {incr count} {
  foreach reset {0 1} {
    set values [dict create $reset_output $reset]
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set values [lindex $prescale_outputs $bit] [expr {!(($count >> $bit) & 1)}]
    }
    set expected [expr {!($reset || $count == (1 << $width) - 1)}]
    if {[net_value $hold $values] != $expected} {
      error "[$hold getName] is not the period hold at count $count, reset $reset"
    }
  }
}
puts "eco: [$hold getName] is high exactly when the period registers hold, at all [expr {2 << $width}] inputs"

# Add the prescaler's new top bit on a spare flop beside the enable
# high_next = !reset && (high ^ (count at its last value)). With hold low at the last count out of reset,
# that is !reset && (QN ^ hold), and the new hold is hold || (!high && !reset).
lassign [[output_iterm [driver $hold]] getAvgXY] - hold_x hold_y
set high [take_spare flop [list $hold_x $hold_y] "period_prescale\[10\], the prescaler's new top bit"]
set high_n [output_net $high eco_period_prescale_high_n]
set reset_n [tree_net $reset_register 1 {*}[cell_center $high]]

set toggle [take_spare xor2 [anchor [list $high [output_iterm [driver $hold]]]] "prescaler top bit toggle"]
connect $toggle A $high_n
connect $toggle B $hold
set toggled [output_net $toggle eco_period_prescale_high_toggle]

set next [take_spare and2 [anchor [list $toggle $high]] "prescaler top bit reset"]
connect $next A $toggled
connect $next B $reset_n
connect $high D [output_net $next eco_period_prescale_high_next]

set load [take_spare aoi21 [anchor [list $high [output_iterm [driver $hold]]]] "period load with the top bit"]
connect $load A1 $high_n
connect $load A2 $reset_n
connect $load B $hold
set new_load [output_net $load eco_period_load]

set new_hold_driver [take_spare inv2 [anchor [list $load]] "period hold with the top bit"]
connect $new_hold_driver A $new_load
set new_hold [output_net $new_hold_driver eco_period_hold]
# Give the loads that took the hold's complement an inverter of their own, so that the AOI21 drives the INVx2 alone
set complement_driver [take_spare inv [anchor [list $new_hold_driver]] "complement of the period hold"]
connect $complement_driver A $new_hold
set new_complement [output_net $complement_driver eco_period_hold_n]

# Move the loads that reach period registers alone to the new hold, or to its complement
# A buffer or inverter that also reaches the prescaler's own bits stays, and its loads are sorted in turn.
set counter_names [lmap register $counters {$register getName}]
set replacements [dict create 0 $new_hold 1 $new_complement]
set moved [move_register_loads $hold 0 $counter_names $replacements [list [$load findITerm B] [$toggle findITerm B]]]
puts "eco: $moved loads moved to the new hold and its complement"

# Clock the flop from the nearest leaf of clk and put it on the scan chain
connect $high CLK [nearest_leaf_net clknet_leaf_*clk $high]
stitch_before_nearest $high

check_cells
write_change_reports

# Leave the changed nets without wires for the router
unroute_changed_nets
