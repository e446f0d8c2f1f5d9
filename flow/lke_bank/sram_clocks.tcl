# SRAM clock pins against the register leaves

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source flow/common/rc.tcl

# Read the stage's extracted wires, or estimate them from the placement
set spef $block_dir/$env(PREV_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read the registers' spread and mean
# The session loads one corner, whose scene is the default one.
set scene default
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} {
    continue
  }
  set arrival [clock_arrival $pin $scene]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $report_dir/sram_clocks.$env(PREV_STAGE).$corner.rpt w]
set line [format "%s %s at %s: %d registers from %.1f to %.1f ps, mean %.1f ps" $block $env(PREV_STAGE) $corner \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
puts $line
puts $report $line

# Report each SRAM clock pin's arrival, rising edge and the gate that drives it
foreach cell [get_cells *] {
  if {![get_property $cell is_memory]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    set arrival [clock_arrival $pin $scene]
    set slew [get_property $pin slew_max_rise]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set line [format "%s: clock at %.1f ps, %+.1f ps from the mean, rising edge %.1f ps, driven by %s (%s)" \
      [get_full_name $pin] $arrival [expr {$arrival - $mean}] $slew [get_full_name $driver] \
      [get_property [get_property $driver instance] ref_name]]
    puts $line
    puts $report $line
  }
}

# Report the SRAM read paths and the SRAM inputs
set macros [get_cells -filter "is_memory"]
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
foreach {kind pins label} [list max $outputs "read paths from the SRAM outputs" min $inputs "SRAM inputs"] {
  set path [find_timing_paths -path_delay $kind -[expr {$kind eq "max" ? "from" : "to"}] $pins -group_path_count 1]
  set line [format "worst %s slack of the %s: %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] $label \
    [get_property $path slack]]
  puts $line
  puts $report $line
}
report_checks -path_delay max -from $outputs -fields {slew cap} -digits 1 >> $report_dir/sram_clocks.$env(PREV_STAGE).$corner.paths.rpt
report_checks -path_delay min -to $inputs -fields {slew cap} -digits 1 >> $report_dir/sram_clocks.$env(PREV_STAGE).$corner.paths.rpt
close $report
