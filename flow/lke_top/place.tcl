# lke_top placement

source flow/common/setup.tcl

# Read the bank's timing and the constraints
set bank_views [file dirname $block_dir]/lke_bank/views
read_liberty $bank_views/lke_bank_$env(CORNER).lib
read_constraints $env(SDC_FILE)
source flow/lke_top/rc.tcl
set chip_block [ord::get_db_block]

# measure the spine band
set die [$chip_block getDieArea]
set spine_low 0.0
set spine_high [ord::dbu_to_microns [$die yMax]]
set bank_columns {}
foreach instance [$chip_block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  if {[$box yMin] == 0} {
    set spine_low [expr {max($spine_low, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set spine_high [expr {min($spine_high, [ord::dbu_to_microns [$box yMin]])}]
  }
  dict set bank_columns [$instance getName] [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
puts [format "lke_top place: spine band from %.3f to %.3f um" $spine_low $spine_high]

# Regions steer the registers of the hub to the spine above and below c2, and
# those of the AXI4-Lite slave to the west end of the spine. Logic between them
# follows its registers, so only register names are matched. The trunk return
# registers and the counters join the hub, because the response gather and the
# counters take their outputs through deep logic, while the wire from each bank
# to its return register has a whole cycle.
proc make_region {name box patterns} {
  set chip_block [ord::get_db_block]
  set region [odb::dbRegion_create $chip_block $name]
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach register [all_registers -cells] {
    set instance [$chip_block findInst [get_full_name $register]]
    if {[[$instance getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$instance getName]]} {
        $group addInst $instance
        incr count
        break
      }
    }
  }
  if {!$count} { error "lke_top place: no register matches the $name region" }
  puts "lke_top place: $count registers in the $name region"
}
set hub_patterns {*.u_buffer.* u_scoreboard.* u_crossbar.* u_gather.* *.u_response_register.* *.u_deferred_register.* u_core_registers.*}
set axi_patterns {u_axi_slave.* u_axi_reset.*}
lassign [dict get $bank_columns u_bank4] c2_west c2_east
lassign [dict get $bank_columns u_bank2] c1_west c1_east
lassign [dict get $bank_columns u_bank6] c3_west c3_east
set hub_box [list [expr {($c1_west + $c1_east) / 2}] $spine_low [expr {($c3_west + $c3_east) / 2}] $spine_high]
make_region hub $hub_box $hub_patterns
set axi_box [list 0 $spine_low $c1_west $spine_high]
make_region axi $axi_box $axi_patterns

# place globally
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# repair and legalize
# Setup repair runs here already, because the trunk and the port paths are set
# by placement and the clock tree adds little to them.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

# report timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/place.timing.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_dir/place.timing.txt
report_design_area

# check constraints
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
puts -nonewline $setup_messages
set failures {}
if {[string trim $setup_messages] ne ""} { lappend failures "constraints are incomplete (check_setup)" }

# check the banks
foreach instance [$chip_block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set name [$instance getName]
  if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is not fixed" }
  set box [[$instance getBBox] getBox]
  if {![$die contains $box]} { lappend failures "$name lies outside the die" }
  foreach other [$chip_block getInsts] {
    if {$other eq $instance || ![[$other getMaster] isBlock]} continue
    if {[$box overlaps [[$other getBBox] getBox]]} { lappend failures "$name overlaps [$other getName]" }
  }
  foreach obstruction [$chip_block getObstructions] {
    set blocked [$obstruction getBBox]
    if {[[$blocked getTechLayer] getName] ne "M1"} continue
    if {[$box overlaps [$blocked getBox]]} { lappend failures "$name reaches into the notch" }
  }
}

# check the supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}
set loose 0
foreach instance [$chip_block getInsts] {
  foreach terminal [$instance getITerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} continue
    if {[$terminal getNet] eq "NULL"} { incr loose }
  }
}
if {$loose} { lappend failures "$loose supply pins are unconnected" }

save_stage
run_hooks

if {[llength $failures]} {
  error "lke_top place: [join $failures {; }]"
}
puts "lke_top place: checks passed"
