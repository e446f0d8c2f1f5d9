# Port slack at one corner

source flow/common/constraints.tcl

# Read the corner's libraries
foreach lib $env(LIBERTY_FILES) {
  read_liberty $lib
}
puts "ports: libraries of $env(CORNER) read"

# Link the flat design, or the wrapper around the timing view
if {$env(SIDE) eq "flat"} {
  foreach netlist $env(NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $env(TOP)
} else {
  read_liberty $env(VIEW)
  read_verilog $env(WRAPPER)
  link_design $env(TOP)
}
puts "ports: linked $env(TOP), [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of the top and of each copy of the block
proc read_parasitics {} {
  global env
  read_spef $env(TOP_SPEF)
  foreach instance $env(BLOCK_INSTANCES) {
    read_spef -path $instance $env(BLOCK_SPEF)
  }
}
if {$env(SIDE) eq "flat"} {
  read_parasitics
}

# Read the mode's constraints, with the port budgets counted from the clock ports
# The wrapper has no registers to take a mean clock arrival over, so the flat design leaves
# ::clock_tree_built unset too, and both sides time the same budgets. The cell derates apply to
# the view as to any cell, because its clock-to-output arcs carry none of their own.
read_constraints $env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$env(SIDE) eq "flat"} {
  read_parasitics
}
puts "ports: constraints read"

# Report the worst slack of each port's paths, late and early
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
set count 0
foreach port [get_ports $env(PORTS)] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set end [worst_end -from $port -path_delay $delay]
      set far endpoint
    } else {
      set end [worst_end -to $port -path_delay $delay]
      set far startpoint
    }
    if {$end eq ""} {
      puts "ports: slack $name $direction $delay none"
    } else {
      puts [format "ports: slack %s %s %s %.2f %s" $name $direction $delay [expr {[$end slack] * 1e12}] \
        [get_full_name [get_property $end $far]]]
    }
  }
  incr count
}
puts "ports: $count ports timed"
puts "ports: done"
