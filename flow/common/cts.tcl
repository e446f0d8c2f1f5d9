# Clock tree

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source flow/common/rc.tcl
set chip_block [ord::get_db_block]

# Estimate clock wires on M5
# The kit's clock wire value (51 ohm/um) is far above the M5 that the trunks take (19 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Take the SRAM clock gates off the clock net
# Each SRAM clock pin is driven by a clock gate of its own. The tree builder would give the gates a
# macro tree of their own, clocked about 120 ps ahead of the registers, so they are hung on the register
# tree once it is built. Each gate is moved beside the pin that it drives.
set sram_gates {}
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  set inst [$chip_block findInst [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "[get_full_name $pin] is driven by [$gate getName], not by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $gate setLocation {*}$location
    dict set sram_gates $gate [list $gate_clock [$gate_clock getNet] $clock $pin $location]
    $gate_clock disconnect
  }
}
puts "SRAM clock gates taken off: [dict size $sram_gates]"
detailed_placement

# Build the tree with buffers only, so that every branch keeps the clock's polarity
# LVT buffers take about a fifth off the insertion delay of RVT ones, and with it the derate's share of
# every path through the partition's pins.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L {*}[tool_options clock_tree_synthesis]

# List the nets of the ungated tree below a net, through tree buffers only
proc tree_nets {net} {
  global tree_buffers
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$inst getMaster] getName] in $tree_buffers} {
      lappend nets {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}

# Hang a clock gate on a net, through a buffer of its own unless the buffer cell is none
proc hang_gate {gate_clock net buffer_cell location} {
  $gate_clock connect $net
  if {$buffer_cell eq "none"} {
    return {}
  }
  set load "[[$gate_clock getInst] getName]/CLK"
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $load] \
    -location [lmap value $location {expr {$value / double([[ord::get_db] getDbuPerMicron])}}] \
    -buffer_name sram_clock -net_name sram_clock]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

# Take a clock gate and its buffer off again
proc unhang_gate {gate_clock buffer} {
  $gate_clock disconnect
  if {$buffer ne ""} {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Read whether an SRAM gate may share a leaf with a register clock gate
# Release 3.1's bank let it, and its write stage's gate then launched 17 ps late behind two SRAM
# gates on one leaf. The area-recovered bank keeps them apart.
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/lke_bank/floorplans.json]
set bank_plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel
set share_gate_leaves [dict get $bank_plan sram_gates_share_gate_leaves]
set gate_candidates [expr {[dict exists $bank_plan sram_gate_candidates] ? [dict get $bank_plan sram_gate_candidates] : 12}]

# Tell whether a net clocks a register clock gate
proc clocks_register_gate {net} {
  global sram_gates
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates $inst]} {
      return 1
    }
  }
  return 0
}

# Hang each SRAM clock gate on the register tree
# Of the plan's number of nearest nets of the ungated tree (12 unless given), each straight or through one
# of two buffer sizes, the choice is taken that brings the SRAM pin's clock closest to the registers' mean
# arrival at the slow corner, which must come within 10 ps. The clock port's own net is left out, since a
# buffer on it delays the whole tree.
# The gate and its buffer are kept out of later repairs, which would size them against the tree.
set ::clock_tree_built 1
dict for {gate hang} $sram_gates {
  lassign $hang gate_clock root clock pin location
  lassign $location pin_x pin_y
  set target [mean_clock_arrival $clock $corner]

  set candidates {}
  foreach net [tree_nets $root] {
    if {$net eq $root || (!$share_gate_leaves && [clocks_register_gate $net])} {
      continue
    }
    set nearest {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      lappend nearest [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    }
    if {[llength $nearest]} {
      lappend candidates [list [tcl::mathfunc::min {*}$nearest] $net]
    }
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$gate_candidates - 1}]] {
    foreach buffer_cell {none BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
      set buffer [hang_gate $gate_clock [lindex $candidate 1] $buffer_cell $location]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $pin $corner] - $target)}]
      unhang_gate $gate_clock $buffer
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error [lindex $candidate 1] $buffer_cell]
      }
    }
  }
  lassign $best error net buffer_cell
  if {$error > 10.0} {
    error [format "%s: no tree net brings the clock within 10 ps of the registers' mean (best %.1f ps)" \
      [get_full_name $pin] $error]
  }
  set buffer [hang_gate $gate_clock $net $buffer_cell $location]
  $gate setDoNotTouch 1
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -placement
  puts [format "%s: %s from %s, clock at %.1f ps against a mean of %.1f ps" [get_full_name $pin] $buffer_cell \
    [$net getName] [clock_arrival $pin $corner] $target]
}
detailed_placement

# List the register clock pins behind a clock gate, through tree buffers
proc gated_clock_pins {gate} {
  global tree_buffers
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $tree_buffers} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# Read the mean clock arrival of a list of pins
proc mean_arrival {pins scene} {
  set arrivals [lmap pin $pins { clock_arrival $pin $scene }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Hang the plan's register clock gates where their registers launch with the others
# The tree builder takes a gate's clock pin for a sink and leaves the registers behind it one gate
# later than the ungated ones. Release 3.1's write stage launched 12 ps after the compare stage that
# it feeds, on the bank's worst paths. The gate is tried on the nearest nets of the ungated tree, as
# the SRAM gates are, and kept where its registers' mean arrival comes closest to all registers' mean.
set root [lindex [dict values $sram_gates] 0 1]
set launched_gates {}
if {[dict exists $bank_plan gates_launched_with_registers]} {
  set launched_gates [dict get $bank_plan gates_launched_with_registers]
}
foreach name $launched_gates {
  set gate [$chip_block findInst $name]
  if {$gate eq "NULL"} {
    error "no clock gate $name to hang"
  }
  set gate_clock [$gate findITerm CLK]
  set original [$gate_clock getNet]
  set pins [gated_clock_pins $gate]
  set target [mean_clock_arrival clk $corner]
  estimate_parasitics -placement
  set best [list [expr {abs([mean_arrival $pins $corner] - $target)}] $original none]
  puts [format "%s: %d registers at %.1f ps against a mean of %.1f ps, from %s" $name [llength $pins] \
    [mean_arrival $pins $corner] $target [$original getName]]
  set box [$gate getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  lassign $location gate_x gate_y
  set candidates {}
  foreach net [tree_nets $root] {
    set nearest {}
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getBBox]
      lappend nearest [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $gate_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $gate_y)}]
    }
    if {[llength $nearest]} {
      lappend candidates [list [tcl::mathfunc::min {*}$nearest] $net]
    }
  }
  $gate_clock disconnect
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
    foreach buffer_cell {none BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
      set buffer [hang_gate $gate_clock [lindex $candidate 1] $buffer_cell $location]
      estimate_parasitics -placement
      set error [expr {abs([mean_arrival $pins $corner] - $target)}]
      unhang_gate $gate_clock $buffer
      if {$error < [lindex $best 0]} {
        set best [list $error [lindex $candidate 1] $buffer_cell]
      }
    }
  }
  lassign $best error net buffer_cell
  set buffer [hang_gate $gate_clock $net $buffer_cell $location]
  $gate setDoNotTouch 1
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
  }

  # Remove the tree buffer that drove the gate alone
  if {$net ne $original && [llength [$original getITerms]] == 1} {
    set driver [[lindex [$original getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $original
  }
  estimate_parasitics -placement
  puts [format "%s: %s from %s, registers at %.1f ps against a mean of %.1f ps" $name $buffer_cell \
    [$net getName] [mean_arrival $pins $corner] [mean_clock_arrival clk $corner]]
}
detailed_placement

# Time the tree, and the port budgets that follow it
read_constraints $env(SDC_FILE)
estimate_parasitics -placement
report_clocks
report_corners

# Repair setup and hold, then legalize
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts.placement.rpt
estimate_parasitics -placement

# Report and save
report_clocks
report_corners
report_design_area
save_stage
run_hooks
