# Counter clear on the routed top

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer M5
set chip_block [ord::get_db_block]
set db [ord::get_db]

# Time the start with the wires that its own stage extracted
foreach scene [lsort -unique [list $corner $hold_corner]] {
  read_spef -corner $scene $env(START_SPEF)
}
report_corners
file rename -force $report_dir/change.timing.rpt $report_dir/change.start.timing.rpt

# Note each cell's master, place and status before the change
set before [dict create]
set start_status [dict create]
foreach inst [$chip_block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_nets [lmap net [$chip_block getNets] {$net getName}]

# Netlist queries
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc find_inst {name} {
  set inst [$::chip_block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# Add a cell or a net of the change
set added_cells {}
proc add_cell {master name x y} {
  set cell [odb::dbInst_create $::chip_block [$::db findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "can't add $name ($master)"
  }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::added_cells $cell
  return $cell
}

proc add_net {name} {
  odb::dbNet_create $::chip_block $name
}

# Take each new register's name from the synthesized netlist of release 1.1
set reference [read [open $env(ECO_REFERENCE)]]
proc reference_name {base} {
  set pattern "\\\\([string map {. \\. [ \\[ ] \\]} $base]\\$\[^ \]*) "
  if {![regexp $pattern $::reference -> name]} {
    error "no register $base in $::env(ECO_REFERENCE)"
  }
  return $name
}

# Registers of release 1.1 and the release 1.0 registers that they repeat
# Each new register takes the master, clock, scan enable and place of its model, and its next state
# is the model's with the substitutions below.
set models {
  u_axi_slave.write_counter_clear_q      u_axi_slave.write_clear_q
  u_axi_slave.counter_clear              u_axi_slave.status_clear
  u_core_registers.counter_clear_seen    u_core_registers.status_clear_seen
  u_core_registers.counter_clear_pulse   u_core_registers.status_clear_seen
}
set registers [dict create]
foreach {base model} $models {
  set model_cell [find_inst [reference_name $model]]
  set location [$model_cell getLocation]
  set cell [add_cell [[$model_cell getMaster] getName] [reference_name $base] {*}$location]
  [$cell findITerm CLK] connect [pin_net $model_cell CLK]
  [$cell findITerm SE] connect [pin_net $model_cell SE]
  set output [add_net "eco_net_[lindex [split $base .] end]_n"]
  [output_iterm $cell] connect $output
  dict set registers $base [list $cell $model_cell $output]
}
proc register_cell {base} {
  lindex [dict get $::registers $base] 0
}
proc register_output {base} {
  lindex [dict get $::registers $base] 2
}

# Nets of release 1.0 whose place release 1.1 takes
set port_net [[$chip_block findBTerm {s_axi_wdata[3]}] getNet]
if {$port_net eq "NULL"} {
  set port_net [add_net {s_axi_wdata[3]}]
  [$chip_block findBTerm {s_axi_wdata[3]}] connect $port_net
}
set substitute [dict create \
  [[$chip_block findBTerm {s_axi_wdata[1]}] getNet] $port_net \
  [pin_net [find_inst [reference_name u_axi_slave.write_clear_q]] QN] [register_output u_axi_slave.write_counter_clear_q] \
  [pin_net [find_inst [reference_name u_axi_slave.status_clear]] QN] [register_output u_axi_slave.counter_clear]]

# Tell whether a net's value depends on a substituted net, within its register stage
set depends_memo [dict create]
proc depends {net} {
  if {[dict exists $::substitute $net]} {
    return 1
  }
  if {[dict exists $::depends_memo $net]} {
    return [dict get $::depends_memo $net]
  }
  set result 0
  set cell [driver $net]
  if {$cell ne "" && ![is_register $cell]} {
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [depends [$iterm getNet]]} {
        set result 1
        break
      }
    }
  }
  dict set ::depends_memo $net $result
  return $result
}

# Copy the gates between a net and the substituted nets, each beside its original
proc copy_net {net} {
  if {[dict exists $::substitute $net]} {
    return [dict get $::substitute $net]
  }
  if {![depends $net]} {
    return $net
  }
  set cell [driver $net]
  set copy [add_cell [[$cell getMaster] getName] "eco_[$cell getName]" {*}[$cell getLocation]]
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [copy_net [$iterm getNet]]
    }
  }
  set output [add_net "eco_net_[$net getName]"]
  [output_iterm $copy] connect $output
  dict set ::substitute $net $output
  return $output
}

# Build the next state of the three registers that repeat a model
foreach base {u_axi_slave.write_counter_clear_q u_axi_slave.counter_clear u_core_registers.counter_clear_seen} {
  lassign [dict get $registers $base] cell model_cell
  [$cell findITerm D] connect [copy_net [pin_net $model_cell D]]
}

# Find the core reset's tree from its register through buffers and inverters
# Polarity 1 marks a net that is high in reset, 0 one that is low.
set reset_register [find_inst [reference_name u_core_reset.reset_register_n]]
set reset_polarity [dict create [pin_net $reset_register QN] 1]
set pending [list [pin_net $reset_register QN]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer $cell]} {
      continue
    }
    set output [[output_iterm $cell] getNet]
    if {$output ne "NULL" && ![dict exists $reset_polarity $output]} {
      set inverts [string match INV* [[$cell getMaster] getName]]
      dict set reset_polarity $output [expr {[dict get $reset_polarity $net] ^ $inverts}]
      lappend pending $output
    }
  }
}
puts "eco: core reset tree of [dict size $reset_polarity] nets"

# Find the reset net of a register's next state, low in reset
proc cone_reset_net {net} {
  if {[dict exists $::reset_polarity $net]} {
    return [expr {[dict get $::reset_polarity $net] == 0 ? $net : ""}]
  }
  set cell [driver $net]
  if {$cell eq "" || [is_register $cell]} {
    return ""
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set found [cone_reset_net [$iterm getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Make the clear pulse: out of reset, clear requested and not yet seen
lassign [dict get $registers u_core_registers.counter_clear_pulse] pulse_cell seen_model
set pulse_reset [cone_reset_net [pin_net $seen_model D]]
if {$pulse_reset eq ""} {
  error "no reset net in the next state of [$seen_model getName]"
}
set location [$pulse_cell getLocation]
set request_inverter [add_cell INVx1_ASAP7_75t_R eco_counter_clear_request {*}$location]
[$request_inverter findITerm A] connect [register_output u_axi_slave.counter_clear]
set request [add_net eco_net_counter_clear_request]
[$request_inverter findITerm Y] connect $request
set pulse_gate [add_cell AND3x1_ASAP7_75t_R eco_counter_clear_pulse_next {*}$location]
[$pulse_gate findITerm A] connect $pulse_reset
[$pulse_gate findITerm B] connect $request
[$pulse_gate findITerm C] connect [register_output u_core_registers.counter_clear_seen]
set pulse_next [add_net eco_net_counter_clear_pulse_next]
[$pulse_gate findITerm Y] connect $pulse_next
[$pulse_cell findITerm D] connect $pulse_next

# Find the reset pins in the next state of every counter and SB_PEAK register
set targets [lmap cell [$chip_block getInsts] {
  expr {[regexp {^u_core_registers\.(u_[a-z_]+_counter\.count|peak_occupancy)\\?\[} [$cell getName]] ? $cell : [continue]}
}]
set reset_pins [dict create]
foreach target $targets {
  set pending [list [pin_net $target D]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set cell [driver $net]
    if {$cell eq "" || [is_register $cell]} {
      continue
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[dict exists $reset_polarity [$iterm getNet]]} {
        dict lappend reset_pins [$iterm getNet] $iterm
      } else {
        lappend pending [$iterm getNet]
      }
    }
  }
}
puts "eco: [llength $targets] counter and peak registers, [dict size $reset_pins] reset nets reach them"

# Check that those pins reach nothing but the counter and SB_PEAK registers
set target_names [dict create]
foreach target $targets {
  dict set target_names [$target getName] 1
}
proc reaches_only_targets {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [$iterm getInst]
    if {[is_register $cell]} {
      if {![dict exists $::target_names [$cell getName]] || [[$iterm getMTerm] getName] ne "D"} {
        return 0
      }
    } elseif {![reaches_only_targets [[output_iterm $cell] getNet]]} {
      return 0
    }
  }
  return 1
}
dict for {net iterms} $reset_pins {
  foreach iterm [lsort -unique $iterms] {
    if {![reaches_only_targets [[output_iterm [$iterm getInst]] getNet]]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] also reaches other registers"
    }
  }
}

# Gate each reset net with the pulse for its counter pins, beside them
# A net low in reset takes AND with the pulse's complement, one high in reset OR with the pulse.
set pulse_low [register_output u_core_registers.counter_clear_pulse]
set pulse_high ""
set gate_index 0
dict for {net iterms} $reset_pins {
  set iterms [lsort -unique $iterms]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  if {[dict get $reset_polarity $net]} {
    if {$pulse_high eq ""} {
      set inverter [add_cell INVx2_ASAP7_75t_R eco_counter_clear_pulse {*}[$pulse_cell getLocation]]
      [$inverter findITerm A] connect $pulse_low
      set pulse_high [add_net eco_net_counter_clear_pulse]
      [$inverter findITerm Y] connect $pulse_high
    }
    set gate [add_cell OR2x2_ASAP7_75t_R eco_counter_reset_$gate_index $x $y]
    [$gate findITerm B] connect $pulse_high
  } else {
    set gate [add_cell AND2x2_ASAP7_75t_R eco_counter_reset_$gate_index $x $y]
    [$gate findITerm B] connect $pulse_low
  }
  [$gate findITerm A] connect $net
  set gated [add_net eco_net_counter_reset_$gate_index]
  [$gate findITerm Y] connect $gated
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated
  }
  incr gate_index
}
puts "eco: $gate_index reset gates"

# Put each new register on the scan chain right after its model
# The chain enters a register at SI from the QN of the one before it.
proc stitch_after {previous cell} {
  set chain [[$previous findITerm QN] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "[$previous getName] has [llength $next] scan successors"
  }
  set next [lindex $next 0]
  $next disconnect
  $next connect [[$cell findITerm QN] getNet]
  [$cell findITerm SI] connect $chain
}
foreach {base model} $models {
  lassign [dict get $registers $base] cell model_cell
  if {$base eq "u_core_registers.counter_clear_pulse"} {
    set model_cell [register_cell u_core_registers.counter_clear_seen]
  }
  stitch_after $model_cell $cell
}

puts "eco: [llength $added_cells] cells added before repair"

# Keep every cell and net of release 1.0 out of the repairs but the nets that the change touches
proc nets_of {cells} {
  set nets [dict create]
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}
set changed_nets [nets_of $added_cells]
foreach inst [$chip_block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$chip_block getNets] {
  if {![dict exists $changed_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

# Repair slew, load and hold on the new and changed nets
remove_fillers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 10

# Place the new cells in free sites, with every cell of release 1.0 locked
foreach inst [$chip_block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$chip_block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}
foreach inst [$chip_block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$chip_block getNets] {
  $net setDoNotTouch 0
}

# Count the cells that the change added, moved, resized and removed
set added {}
set moved {}
set resized {}
set now [dict create]
foreach inst [$chip_block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $before $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $before] {expr {[dict exists $now $name] ? [continue] : $name}}]
set removed_fillers [llength [lsearch -all -glob $removed FILLER*]]
puts "eco: [llength $added] cells added, [llength $moved] moved, [llength $resized] resized,\
  [expr {[llength $removed] - $removed_fillers}] removed besides $removed_fillers fillers"
set channel [open $report_dir/change.cells.txt w]
foreach inst $added {
  puts $channel "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
close $channel
if {[llength $moved] || [llength $resized]} {
  error "cells of release 1.0 moved or resized: [lrange [concat $moved $resized] 0 9]"
}

# Take the wires off every net of a new cell, and route those nets again
set touched [nets_of $added]
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route"
set channel [open $report_dir/change.nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
global_route -end_incremental -congestion_report_file $report_dir/change.congestion.rpt
detailed_route -output_drc $report_dir/change.drc.rpt -top_routing_layer $top_routing_layer -verbose 1
set violations [count_violations $report_dir/change.drc.rpt]
puts "router violations: $violations"
puts "antenna violations: [check_antennas -report_file $report_dir/change.antenna.rpt]"

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/change.placement.rpt
save_stage

# Report timing on extracted wires
extract_corners $block_dir/change
report_clocks
report_corners
report_design_area
run_hooks

# Stop on what the router left
if {$violations} {
  error "$violations router violations are left, see $report_dir/change.drc.rpt"
}
