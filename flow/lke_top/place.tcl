# lke_top placement

source flow/common/setup.tcl

# Read the constraints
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

# hold the AXI4-Lite slave at the west end of the spine
# Its registers and reset synchronizer are held to the spine west of c1, next to their
# pins. Logic follows its registers, so only register names are matched. The hub is
# left to timing-driven placement: a region for it piled its cells against the
# region's edges, where the router then left shorts.
set axi_patterns {u_axi_slave.* u_axi_reset.*}
set c1_west [lindex [dict get $bank_columns u_bank2] 0]
set axi_region [odb::dbRegion_create $chip_block axi]
odb::dbBox_create $axi_region 0 [ord::microns_to_dbu $spine_low] [ord::microns_to_dbu $c1_west] \
  [ord::microns_to_dbu $spine_high]
set axi_group [odb::dbGroup_create $axi_region axi]
set axi_registers 0
foreach register [all_registers -cells] {
  set instance [$chip_block findInst [get_full_name $register]]
  if {[[$instance getMaster] isBlock]} continue
  foreach pattern $axi_patterns {
    if {[string match $pattern [$instance getName]]} {
      $axi_group addInst $instance
      incr axi_registers
      break
    }
  }
}
if {!$axi_registers} { error "lke_top place: no register matches the axi region" }
puts "lke_top place: $axi_registers registers in the axi region"

# place globally
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Pull registers back to within 28 um of the spine band
# At 833 ps the placer put the release responses' registers 76 um down the channel next to their
# pins, beyond the reach of any spare cluster, since no spare may stand in a channel. A region for
# them acts as a fence that pushes the hub's cells out of the band, so the strays are moved back
# along the channel instead, before the scan chains and spares take their places.
set register_reach 28.0
set reach_low [ord::microns_to_dbu [expr {$spine_low - $register_reach}]]
set reach_high [ord::microns_to_dbu [expr {$spine_high + $register_reach}]]
set pulled_registers 0
foreach register [all_registers -cells] {
  set instance [$chip_block findInst [get_full_name $register]]
  if {[[$instance getMaster] isBlock]} continue
  lassign [$instance getLocation] x y
  set height [[$instance getMaster] getHeight]
  if {$y < $reach_low} {
    $instance setLocation $x $reach_low
    incr pulled_registers
  } elseif {$y + $height > $reach_high} {
    $instance setLocation $x [expr {$reach_high - $height}]
    incr pulled_registers
  }
}
puts "lke_top place: $pulled_registers registers pulled to within $register_reach um of the spine band"

# read the level's plan
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/lke_top/floorplans.json]
set plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel

# Find the cell that drives a pin
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

# Pull the registers that take each bank's outputs back to within reach of the bank
# Timing-driven placement sees a bank only through its view, so it pulls the trunk's response and
# deferred registers toward the response gather, which spends the bank's 300 ps output budget on the
# top's wire. In the six-column L it put bank 0's response registers 100 um east of the pin channel.
# The registers and their clock gates are moved back along the spine band to the given reach of
# their bank's column.
if {[dict exists $plan trunk_reach_um]} {
  set trunk_reach [ord::microns_to_dbu [dict get $plan trunk_reach_um]]
  set pulled_trunk 0
  set pulled_inverters 0
  set dropped_buffers {}
  foreach instance [$chip_block getInsts] {
    if {![regexp {^trunk\\?\[(\d+)\\?\]\.u_(response|deferred)_register\.} [$instance getName] -> bank]} continue
    set box [[$chip_block findInst u_bank$bank] getBBox]
    lassign [$instance getLocation] x y
    set width [[$instance getMaster] getWidth]
    set low [expr {[$box xMin] - $trunk_reach}]
    set high [expr {[$box xMax] + $trunk_reach - $width}]
    if {$x < $low || $x > $high} {
      set x [expr {max($low, min($high, $x))}]
      $instance setLocation $x $y
      incr pulled_trunk

      # Take along the inverters that placement put on the way from the bank, and drop its buffers
      foreach iterm [$instance getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
        set chain {}
        set driver [driver_of $iterm]
        while {$driver ne "NULL" && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
          lappend chain $driver
          set driver [driver_of [$driver findITerm A]]
        }
        if {$driver eq "NULL" || ![[$driver getMaster] isBlock]} continue
        foreach cell $chain {
          if {[string match BUF* [[$cell getMaster] getName]]} {
            lappend dropped_buffers [$cell getName]
          } else {
            $cell setLocation $x $y
            incr pulled_inverters
          }
        }
      }
    }
  }
  if {[llength $dropped_buffers]} {
    remove_buffers {*}[lsort -unique $dropped_buffers]
  }
  puts "lke_top place: $pulled_trunk trunk cells and $pulled_inverters inverters pulled to within\
    [dict get $plan trunk_reach_um] um of their bank, [llength [lsort -unique $dropped_buffers]] buffers dropped"
}

# Place the register that drives a bank's input pin, and the inverters between them, at the pin
# The flops have QN only, so an inverter usually stands between.
proc place_at_pin {instance pin_name} {
  global spine_low spine_high
  set pin [$instance findITerm $pin_name]
  set cells {}
  set driver [driver_of $pin]
  while {$driver ne "NULL" && [$driver findITerm CLK] eq "NULL" && [$driver findITerm A] ne "NULL" \
      && [llength [$driver getITerms]] <= 4 && [llength $cells] < 8} {
    lappend cells $driver
    set driver [driver_of [$driver findITerm A]]
  }
  if {$driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
    error "lke_top place: [$instance getName]/$pin_name is not driven by a register"
  }
  lappend cells $driver

  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {max(min(([$box yMin] + [$box yMax]) / 2, [ord::microns_to_dbu [expr {$spine_high - 1.5}]]), \
    [ord::microns_to_dbu [expr {$spine_low + 0.3}]])}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $cells
}

# Place each bank's request trunk register at the bank's request pins, where the plan asks for it
# In the large-table top, placement left bank 0's request register 150 um east of its pins, next to
# the hub, and the top's wire then took more than the bank's 300 ps input budget. The launch register
# of the hub has the whole next cycle to reach the trunk. The register's clock gate goes to the middle
# of its flops, so that the gated tree stays short.
if {[dict exists $plan request_registers_at_pins] && [dict get $plan request_registers_at_pins]} {
  foreach instance [$chip_block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set bank [string range [$instance getName] [string length u_bank] end]
    set x_sum 0
    set y_sum 0
    set flops 0
    foreach iterm [$instance getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {![string match req_* $pin_name]} continue
      lassign [[lindex [place_at_pin $instance $pin_name] end] getLocation] x y
      incr x_sum $x
      incr y_sum $y
      incr flops
    }
    foreach cell [$chip_block getInsts] {
      if {![regexp {^trunk\\?\[(\d+)\\?\]\.u_request_register\.u_clock_gate\.} [$cell getName] -> number] \
          || $number != $bank} continue
      $cell setLocation [expr {$x_sum / $flops}] [expr {$y_sum / $flops}]
      $cell setPlacementStatus PLACED
    }
    puts "lke_top place: $flops request flops of [$instance getName] and their clock gate at its pins"
  }
}

# Stitch the scan chains by location
# Chains 0 to 15 are on clk. Each takes a segment of the spine's clk flops, cut west to
# east, and two of the chains of the bank nearest to it, in bank order, so that the
# chains come out alike. Chain 16 takes the axi_clk flops. SDFH has QN only, so
# every stage of a chain inverts.

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set driver [$pin getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Remove a tie cell or buffer left driving nothing, and the chain of them behind it
proc remove_dangling {net} {
  set chip_block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match {TIE*} [[$driver getMaster] getName]] && ![string match {BUF*} [[$driver getMaster] getName]]} {
      return
    }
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
}

# Join a pin to the net that drives it in the chain
proc join_scan {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_dangling $old
  }
}

# Sort the spine's scan flops by clock domain and place
# Flops run west to east and, within a segment, along bands of the spine band.
set domain_flops {clk {} axi_clk {}}
foreach instance [$chip_block getInsts] {
  if {[[$instance getMaster] isBlock] || [$instance findITerm SI] eq "NULL"} continue
  set port [clock_port [$instance findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    error "lke_top place: [$instance getName] is clocked from '$port'"
  }
  lassign [$instance getLocation] x y
  dict lappend domain_flops $port [list $x $y $instance]
}
set core_flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set axi_flops [lsort -integer -index 0 [dict get $domain_flops axi_clk]]
puts "lke_top place: [llength $core_flops] clk and [llength $axi_flops] axi_clk scan flops"

# Order a segment in bands of 5.4 um, west to east and back
proc band_order {flops} {
  set band [ord::microns_to_dbu 5.4]
  set keyed {}
  foreach flop $flops {
    lassign $flop x y instance
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $instance]
  }
  lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $flop 2 }
}

# Wire one chain: scan_in, spine flops, each bank chain and a spine flop, scan_out
proc stitch {chain flops bank_chains {neighbours {}}} {
  set chip_block [ord::get_db_block]
  set scan_in [$chip_block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $chip_block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set trailing [expr {[llength $bank_chains] / 2}]

  set flops [concat $flops $neighbours]
  set leading [lrange $flops 0 end-$trailing]
  foreach flop $leading {
    join_scan [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # Follow each bank chain with a spine flop
  # A bank's scan output then meets a register of the spine, and neither a port nor
  # another bank, so the bank's port budget holds on the scan paths too.
  set bank_length 0
  foreach {bank index} $bank_chains flop [lrange $flops [llength $leading] end] {
    set instance [$chip_block findInst $bank]
    join_scan [$instance findITerm "scan_in\[$index\]"] $previous
    set output [$instance findITerm "scan_out\[$index\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $chip_block "${bank}_scan_out_$index"]
      $output connect $previous
    }
    incr bank_length [dict get $::bank_chain_length $index]
    join_scan [$flop findITerm SI] $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set scan_out [$chip_block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_dangling $tied
  set length [expr {[llength $flops] + $bank_length}]
  puts "scan chain $chain: [llength $flops] spine flops, [expr {[llength $bank_chains] / 2}] bank chains, $length flops"
  return $length
}

# Centre of a pin, and the flop of a list nearest to a point, taken out of the list
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest_flop {list_name point} {
  upvar $list_name flops
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set flop [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $flop
}

# Lengths of the bank's own chains, from its placement
set bank_chain_length {}
set channel [open $env(BANK_DIR)/place.log]
foreach {- index count} [regexp -all -inline -line {^scan chain (\d+): (\d+) flops} [read $channel]] {
  dict set bank_chain_length $index $count
}
close $channel

# Take the spine flops nearest each bank chain's ends out first, where the plan asks for it
# A bank's scan inputs have 300 ps, and the flops of a chain's own segment can lie a column away
# from the bank whose chains it takes. The flop nearest the bank's scan input goes ahead of the
# bank's first chain, the one nearest the middle between its two chains goes between them, and
# the one nearest its second chain's output after it.
set banks {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
set chains 16
set chain_neighbours [lrepeat $chains {}]
if {[dict exists $plan scan_beside_banks] && [dict get $plan scan_beside_banks]} {
  set pool [lmap flop $core_flops { lindex $flop 2 }]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set instance [$chip_block findInst [lindex $banks [expr {$chain / 2}]]]
    set half [expr {2 * ($chain % 2)}]
    lassign [pin_point [$instance findITerm "scan_out\[$half\]"]] x0 y0
    lassign [pin_point [$instance findITerm "scan_in\[[expr {$half + 1}]\]"]] x1 y1
    lset chain_neighbours $chain [list \
      [nearest_flop pool [pin_point [$instance findITerm "scan_in\[$half\]"]]] \
      [nearest_flop pool [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]] \
      [nearest_flop pool [pin_point [$instance findITerm "scan_out\[[expr {$half + 1}]\]"]]]]
  }
  set taken [concat {*}$chain_neighbours]
  set core_flops [lmap flop $core_flops {
    if {[lindex $flop 2] in $taken} continue
    set flop
  }]
}

# Cut the clk flops into 16 segments and give each two chains of its bank
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $core_flops] / $chains}]
  set last [expr {($chain + 1) * [llength $core_flops] / $chains - 1}]
  set bank [lindex $banks [expr {$chain / 2}]]
  set half [expr {2 * ($chain % 2)}]
  lappend lengths [stitch $chain [band_order [lrange $core_flops $first $last]] \
    [list $bank $half $bank [expr {$half + 1}]] [lindex $chain_neighbours $chain]]
}

# Chain 16 takes the axi_clk flops
set axi_order [band_order $axi_flops]
if {[string match *stage1* [[lindex $axi_order end] getName]]} {
  error "lke_top place: chain 16 would end on a synchronizer's first stage"
}
stitch 16 $axi_order {}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "lke_top place: clk chains from %d to %d flops, %.1f%% apart" $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
if {$longest > 1.1 * $shortest} {
  error "lke_top place: clk chains are more than 10% apart"
}

# place the registers of each bank's reset and injection inputs at their pins
# Their fan-in comes from the centre of the spine with a whole cycle to spare, and
# timing-driven placement sees the bank only through its view, so it left the register
# of bank 7 far from it, beyond the bank's input budget. At the pin, only the pin's
# own wire is left on the bank's side.
foreach instance [$chip_block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach pin_name {rst_n inject_parity inject_generation} {
    set cells [place_at_pin $instance $pin_name]
    puts "lke_top place: [lmap cell $cells {$cell getName}] at [$instance getName]/$pin_name"
  }
}

# add the spare cells, fixed, before legalization
source flow/common/spares.tcl

# repair and legalize
# Setup repair runs here already, because the trunk and the port paths are set
# by placement and the clock tree adds little to them.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10

# repair the scan enable where the plan asks for it
# The functional constraints hold scan_en at 0, so the repair leaves its net alone, and over a wide top
# its slew runs over the limit at the flops' SE pins. Its tree is repaired once with the constant lifted.
if {[dict exists $plan repair_scan_enable] && [dict get $plan repair_scan_enable]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
}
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
if {[constraint_gaps $setup_messages] ne ""} { lappend failures "constraints are incomplete (check_setup)" }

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
write_verilog $block_dir/place.v
run_hooks

if {[llength $failures]} {
  error "lke_top place: [join $failures {; }]"
}
puts "lke_top place: checks passed"
