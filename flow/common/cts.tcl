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

# Take the SRAM clock pins off their nets
# The tree builder would give the SRAMs a macro tree of their own, clocked about 120 ps ahead of the
# registers. They are hung on the register tree once it is built.
set sram_clocks {}
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  set inst [$chip_block findInst [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set clock [get_name [lindex [get_property $pin clocks] 0]]
      dict lappend sram_clocks $inst [list $iterm [$iterm getNet] $clock]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off: [llength [concat {*}[dict values $sram_clocks]]]"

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

# Feed an SRAM's clock pins from a net through a buffer of their own, and return the buffer
proc hang_sram {inst iterms net buffer_cell location} {
  set loads {}
  foreach iterm $iterms {
    $iterm connect $net
    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location $location \
    -buffer_name sram_clock -net_name sram_clock]
  [ord::get_db_block] findInst [get_full_name $buffer]
}

# Take an SRAM's clock pins and their buffer off again
proc unhang_sram {iterms buffer} {
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# Hang each SRAM on the register tree
# Of the nearest nets of the ungated tree, and two buffer sizes, the pair is taken that brings the SRAM's
# clock closest to the registers' mean arrival at the slow corner. The buffer is kept out of later
# repairs, which would size it against the tree.
set ::clock_tree_built 1
set dbu [[ord::get_db] getDbuPerMicron]
dict for {inst pins} $sram_clocks {
  set iterms [lmap pin $pins {lindex $pin 0}]
  set root [lindex $pins 0 1]
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  set clock_pin [get_pins [$inst getName]/[[[lindex $iterms 0] getMTerm] getName]]
  set target [mean_clock_arrival [lindex $pins 0 2] $corner]

  set candidates {}
  foreach net [tree_nets $root] {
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
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    foreach buffer_cell {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
      set buffer [hang_sram $inst $iterms [lindex $candidate 1] $buffer_cell $location]
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $clock_pin $corner] - $target)}]
      unhang_sram $iterms $buffer
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error [lindex $candidate 1] $buffer_cell]
      }
    }
  }
  lassign $best error net buffer_cell
  set_dont_touch [get_cells [[hang_sram $inst $iterms $net $buffer_cell $location] getName]]
  estimate_parasitics -placement
  puts [format "%s: %s from %s, clock at %.1f ps against a mean of %.1f ps" [$inst getName] $buffer_cell \
    [$net getName] [clock_arrival $clock_pin $corner] $target]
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
