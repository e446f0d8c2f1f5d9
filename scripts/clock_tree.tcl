# Clock arrival at the registers of both levels

source scripts/flat_design.tcl

# Read the rising clock's arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# List the registers next to the ports, leaving out the scan ports, which every flop shares
set functional_inputs [get_ports -quiet * -filter "direction == input"]
set functional_outputs [get_ports -quiet * -filter "direction == output"]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set at_ports {}
foreach port $functional_inputs {
  set name [get_full_name $port]
  if {$name in $clock_ports || [string match scan_* $name]} {
    continue
  }
  foreach cell [get_fanout -from $port -endpoints_only -only_cells] {
    dict set at_ports [get_full_name $cell] 1
  }
}
foreach port $functional_outputs {
  if {[string match scan_* [get_full_name $port]]} {
    continue
  }
  foreach cell [get_fanin -to $port -startpoints_only -only_cells] {
    dict set at_ports [get_full_name $cell] 1
  }
}

# Write the port registers of a level on its own, for its copies in the flat run
if {[info exists env(PORT_REGISTERS_OUT)]} {
  set channel [open $env(PORT_REGISTERS_OUT) w]
  puts $channel [join [lsort [dict keys $at_ports]] \n]
  close $channel
  puts "clock: port registers [dict size $at_ports]"
  puts "flat: done"
  exit 0
}

# Add the block's port registers in every copy
set block_registers {}
if {[info exists env(PORT_REGISTERS_IN)] && $env(PORT_REGISTERS_IN) ne ""} {
  set channel [open $env(PORT_REGISTERS_IN)]
  set block_registers [split [string trim [read $channel]] \n]
  close $channel
}
foreach instance $env(BLOCK_INSTANCES) {
  foreach register $block_registers {
    dict set at_ports $instance/$register 1
  }
}

# Report each register's arrival by corner, clock and level
foreach corner {SS FF} {
  set lines 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set level top
    foreach instance $env(BLOCK_INSTANCES) {
      if {[string match $instance/* $name]} {
        set level $instance
        break
      }
    }
    set port [expr {[dict exists $at_ports $name] ? "port" : "inner"}]
    puts "register: $corner [get_name [lindex $clocks 0]] $level $port $arrival $name"
    incr lines
  }
  puts "clock: $corner registers $lines"
}
puts "flat: done"
