# Flow setup

# A level is a layout of the module BLOCK in a build folder of its own
set block $env(BLOCK)
set level [expr {[info exists env(LEVEL)] ? $env(LEVEL) : $block}]
set stage $env(STAGE)
set block_dir $env(BLOCK_DIR)
set report_dir $block_dir/reports
file mkdir $report_dir
puts "== $block $stage"

# Read the libraries of the corner, and those of the hold corner where the stage has one
set corner $env(CORNER)
if {[info exists env(HOLD_CORNER)]} {
  set hold_corner $env(HOLD_CORNER)
  define_corners $corner $hold_corner
  foreach lib $env(LIBERTY_FILES) {
    read_liberty -corner $corner $lib
  }
  foreach lib $env(HOLD_LIBERTY_FILES) {
    read_liberty -corner $hold_corner $lib
  }
} else {
  set hold_corner $corner
  foreach lib $env(LIBERTY_FILES) {
    read_liberty $lib
  }
}
set_dont_use $env(DONT_USE_CELLS)

# Time with the propagated clock tree in every stage after the one that builds it
set stages $env(STAGES)
set ::clock_tree_built [expr {"cts" in $stages && [lsearch $stages $env(PREV_STAGE)] >= [lsearch $stages cts]}]

# Open the previous stage, or read the physical libraries for the first one
if {$env(PREV_STAGE) eq "synth"} {
  foreach lef $env(LEF_FILES) {
    read_lef $lef
  }
} else {
  read_db $block_dir/$env(PREV_STAGE).odb
}

source flow/common/constraints.tcl

# Keep the spare gates and tie cells from repair, resizing, buffering and removal
# The flops are left free, because the tree builder refuses a dont_touch flop, and they are on no
# clock net, so nothing repairs them.
proc protect_spares {} {
  set chip [ord::get_db_block]
  set kept 0
  foreach instance [$chip getInsts] {
    if {![string match spare_* [$instance getName]] || [$instance findITerm CLK] ne "NULL"} continue
    set_dont_touch [get_cells [$instance getName]]
    incr kept
  }
  foreach net [$chip getNets] {
    if {[string match spare_*_zero_* [$net getName]]} {
      set_dont_touch [get_nets [$net getName]]
    }
  }
  return $kept
}

# Drop the spare flops from a report of check_setup
# Their clock pins are tied low, so they are the only unclocked register pins a layout may have.
proc constraint_gaps {report} {
  set kept {}
  set unclocked {}
  set in_list 0
  foreach line [split $report \n] {
    if {[regexp {^Warning: There (are|is) \d+ unclocked register} $line]} {
      set in_list 1
      continue
    }
    if {$in_list && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {![string match spare_*_flop_*/CLK $pin]} {
        lappend unclocked $pin
      }
      continue
    }
    set in_list 0
    lappend kept $line
  }
  if {[llength $unclocked]} {
    lappend kept "Warning: There are [llength $unclocked] unclocked register/latch pins." {*}[lmap pin $unclocked {string cat "  " $pin}]
  }
  string trim [join $kept \n]
}
if {$env(PREV_STAGE) ne "synth"} {
  puts "spares: [protect_spares] gates and tie cells kept from repair"
}

# Take the block's own wire values and routing layers where it has them
set rc_script [expr {[file exists flow/$block/rc.tcl] ? "flow/$block/rc.tcl" : "flow/common/rc.tcl"}]

# Save the stage's database and its DEF
proc save_stage {} {
  global block_dir stage
  write_db $block_dir/$stage.odb
  write_def $block_dir/$stage.def
  puts "== saved $block_dir/$stage.odb"
}

# Give the layout tool's own options for a command, where the hooks name some
proc tool_options {command} {
  global env tool_options
  set file $env(FLOW_HOOKS)/options.tcl
  if {![array exists tool_options] && [file exists $file]} {
    source $file
  }
  if {[info exists tool_options($command)]} {
    return $tool_options($command)
  }
  return {}
}

# Run the tool's own additions to this stage
proc run_hooks {} {
  global env stage
  set hook $env(FLOW_HOOKS)/$stage.tcl
  if {[file exists $hook]} {
    source $hook
  }
}

# Count the violations in a report of the router
proc count_violations {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match {violation type:*} $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Extract the routed wires into NAME.spef and time every corner with them
# Each corner reads the file for itself, or the fast corner keeps the estimates of the slow one.
proc extract_corners {name} {
  global env corner hold_corner
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $name.spef
  if {$hold_corner eq $corner} {
    read_spef $name.spef
    return
  }
  foreach scene [list $corner $hold_corner] {
    read_spef -corner $scene $name.spef
  }
}

# Report setup at the stage's corner and hold at the hold corner
proc report_corners {} {
  global corner hold_corner report_dir stage
  set file $report_dir/$stage.timing.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {fanout cap slew} -digits 1 > $file
  report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $file
  set setup [sta::find_scene $corner]
  set hold [sta::find_scene $hold_corner]
  puts [format "timing: setup at %s worst slack %.1f ps TNS %.1f ps, hold at %s worst slack %.1f ps TNS %.1f ps" \
    $corner [expr {[sta::worst_slack_scene $setup max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $setup max] * 1e12}] \
    $hold_corner [expr {[sta::worst_slack_scene $hold min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $hold min] * 1e12}]]
}

# Read the rising clock's arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Report the registers' clock arrival at each corner, and how far the registers at ports lie from its mean
proc report_clocks {} {
  global corner hold_corner
  set at_ports {}
  foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set at_ports [get_full_name $cell] 1
  }
  foreach scene [dict keys [dict create $corner 1 $hold_corner 1]] {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock_pins] {
      set cell [get_property $pin instance]
      if {[get_property $cell is_memory]} {
        continue
      }
      set arrival [clock_arrival $pin $scene]
      if {$arrival eq ""} {
        continue
      }
      lappend arrivals $arrival
      if {[dict exists $at_ports [get_full_name $cell]]} {
        lappend port_arrivals $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set port_skew [tcl::mathfunc::max {*}[lmap arrival $port_arrivals {expr {abs($arrival - $mean)}}]]
    puts [format "clock at %s: %d registers from %.1f to %.1f ps, mean %.1f ps, %d registers at ports within %.1f ps of the mean" \
      $scene [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
      [llength $port_arrivals] $port_skew]
  }
}
