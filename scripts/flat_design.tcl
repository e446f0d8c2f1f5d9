# Flat design of both levels

# Read the libraries of the session's corners, SS and FF unless CORNERS names fewer
# Flat timing and the budget check give each session one corner, because the clock latencies of several
# corners in one session can mix.
set corners [expr {[info exists env(CORNERS)] ? $env(CORNERS) : {SS FF}}]
define_corners {*}$corners
foreach lef $env(LEF_FILES) {
  read_lef $lef
}
foreach corner $corners {
  foreach lib $env(LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
}
puts "flat: libraries read for [join $corners {, }]"

# Read the netlists and link the top through the block's module
foreach netlist $env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $env(TOP)
puts "flat: linked $env(TOP), [llength [get_cells -hierarchical *]] instances"

# Stop where a block copy has no cells, as when its module was missing and was linked as a black box
foreach instance $env(BLOCK_INSTANCES) {
  if {![llength [get_cells -quiet $instance/*]]} {
    puts "flat: error $instance holds no cells"
    exit 1
  }
}

# Read the parasitics of the top and of each copy of the block
# ASAP7 has one set of extraction rules, so both corners take the same files.
proc read_parasitics {} {
  global env corners
  foreach corner $corners {
    read_spef -corner $corner $env(TOP_SPEF)
    foreach instance $env(BLOCK_INSTANCES) {
      read_spef -corner $corner -path $instance $env(BLOCK_SPEF)
    }
  }
}
read_parasitics
puts "flat: parasitics read for [llength $env(BLOCK_INSTANCES)] block copies"

# Pick the top's register nearest the mean clock arrival of the top's own registers
# Sign-off times the top with the banks as macros, so its port budgets count from the top's registers
# alone. Counted over the banks' registers too, the mean moves about 10 ps later and the reference with it.
# Clock gates, dividers and macros are no sinks of the tree.
proc top_mean_arrival {clock} {
  global env corners
  set_propagated_clock [all_clocks]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set name [get_full_name $cell]
    if {[get_property $cell is_memory] || [lsearch -exact $env(BLOCK_INSTANCES) [lindex [split $name /] 0]] >= 0} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"]]} {
      continue
    }
    foreach corner $corners {
      with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
      if {[regexp "\\([get_name [get_clocks $clock]] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        dict set arrivals $pin $corner [expr {($early + $late) / 2}]
      }
    }
  }
  if {![dict size $arrivals]} {
    puts "flat: error no register of the top is clocked by $clock"
    exit 1
  }
  foreach corner $corners {
    set times [lmap {pin times} $arrivals {dict get $times $corner}]
    dict set means $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set ranked {}
  dict for {pin times} $arrivals {
    set off [tcl::mathfunc::max {*}[lmap corner $corners {expr {abs([dict get $times $corner] - [dict get $means $corner])}}]]
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  puts "flat: reference $clock $name of [dict size $arrivals] top registers, mean [join [lmap corner $corners {format %.1f [dict get $means $corner]}] { }]"
  return [list -clock $clock -reference_pin $pin]
}

# Read the mode's constraints behind the built tree
# The constraints set loads after the parasitics were read, so the parasitics are read once more. Their port
# budgets count from the reference above.
set ::clock_tree_built 1
set channel [open $env(SDC_FILE)]
set constraints [read $channel]
close $channel
set references [regsub -all {\mat_mean_arrival\M} $constraints top_mean_arrival constraints]
set flat_sdc [file join $env(REPORT_DIR) \
  flat.$env(MODE).[join $corners _].sdc]
set channel [open $flat_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
puts "flat: $references port budget references taken from the top's own registers"

# Derate the block's macros as the block's own constraints do
# The top times a block by its view and never names the macros inside it, so its constraints
# leave them at the cells' derate. Only the block's derates of library cells are taken.
if {[info exists env(BLOCK_SDC)] && $env(BLOCK_SDC) ne ""} {
  set channel [open $env(BLOCK_SDC)]
  set derates [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*set_timing_derate .*get_lib_cells}]
  close $channel
  if {![llength $derates]} {
    puts "flat: error $env(BLOCK_SDC) derates no library cell"
    exit 1
  }
  foreach derate $derates {
    eval $derate
  }
  puts "flat: [llength $derates] macro derates of $env(BLOCK_SDC)"
}
read_parasitics
puts "flat: constraints of mode $env(MODE) read"

# Count the drivers with loads that carry no parasitics
# Outputs that drive nothing (a half adder's unused carry, a dangling repair buffer) have no wires to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match {Found *} $name]} {
    continue
  }
  incr unannotated
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $driver] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend loaded $name
  }
}
puts "flat: annotation unannotated $unannotated loaded [llength $loaded] [lrange $loaded 0 4]"
