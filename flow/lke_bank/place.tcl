# lke_bank placement

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source flow/common/rc.tcl
set chip_block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]

# Place globally, timing driven
global_placement -timing_driven -density 0.62

# Stitch the scan chains by location
# The flops are taken in bands across the core, west to east and back, and cut into equal chains.
# SDFH has QN only, so every stage of a chain inverts.
set band [expr {10.8 * $dbu}]
set flops {}
foreach inst [$chip_block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / int($band)}]
  set x [expr {$row % 2 ? -[$box xMin] : [$box xMin]}]
  lappend flops [list $row $x $inst]
}
set flops [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $flop 2}]
set chains [llength [lmap bterm [$chip_block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set bterm
}]]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$chip_block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $chip_block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  foreach flop $members {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Hand the scan output from its tie cell to the chain's last flop
  set scan_out [$chip_block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous

  # Remove the tie cell and buffers that drove nothing else
  set net $tied
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  puts "scan chain $chain: [llength $members] flops"
}

# Add the spare cells, fixed, before legalization
source flow/common/spares.tcl

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design

# Repair the scan enable where the plan asks for it
# The functional constraints hold scan_en at 0, so the repair leaves its net alone, and over a wide bank
# its slew runs over the limit at the flops' SE pins. Its tree is repaired once with the constant lifted.
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/lke_bank/floorplans.json]
set plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel
if {[dict exists $plan repair_scan_enable] && [dict get $plan repair_scan_enable]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
estimate_parasitics -placement

# Report timing with ideal clocks
set report $report_dir/place
report_worst_slack -max -digits 1 > $report.timing.rpt
report_tns -digits 1 >> $report.timing.rpt
report_worst_slack -min -digits 1 >> $report.timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report.timing.rpt
# List the worst endpoints with their logic depth
set channel [open $report.paths.rpt w]
foreach end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  set cells [lsort -unique [lmap pin [[$end path] pins] {get_full_name [$pin instance]}]]
  set line [format "%7.1f ps  depth %2d  %s -> %s" [expr {[$end slack] * 1e12}] [expr {[llength $cells] - 2}] \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  puts $channel $line
  puts "path: $line"
}
close $channel
puts [format "timing: worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Fail on unconstrained endpoints and other gaps in the constraints
check_setup -verbose > $report.setup.rpt
set gaps [constraint_gaps [read [set channel [open $report.setup.rpt]]]][close $channel]
if {$gaps ne ""} {
  puts $gaps
  error "check_setup found gaps in the constraints, see $report.setup.rpt"
}

# Fail on an illegal placement, macros included
check_placement -verbose -report_file_name $report.placement.rpt
set core [$chip_block getCoreArea]
foreach inst [$chip_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "[$inst getName] is not fixed in place"
  }
}

# Fail on an unconnected supply pin
set open_supplies 0
foreach inst [$chip_block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report utilization of the rows, which leave out the SRAMs and their halos
set cell_area 0.0
set cells 0
foreach inst [$chip_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set row_area 0.0
foreach row [$chip_block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "utilization: %.1f%% of the rows, %d cells, %.1f um2" \
  [expr {100.0 * $cell_area / $row_area}] $cells [expr {$cell_area / $dbu / $dbu}]]
report_design_area

# Save the database, its DEF and the netlist
save_stage
write_verilog $block_dir/place.v
run_hooks
