# Block synthesis

set top $env(BLOCK)
set out $env(BLOCK_DIR)

# Read libraries
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(THREADS)

# Keep every register of the RTL
# Registers stay with their own polarity and names, so that the equivalence check and the sign-off
# register check can pair them, and constant or equal ones are not folded away.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
foreach box $env(BLACK_BOXES) {
  read_rtl -blackbox $box
}
# A derivative's define sets its geometry
set defines {}
if {[info exists env(DEFINES)]} {
  foreach define $env(DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $top {*}$defines {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# Synthesize and write
file delete -force $out/synth_stages
synthesize -effort max -stages $out/synth_stages
write_netlist $out/synth.v
report_results > $out/synth.results.rpt
report_cell_usage > $out/synth.cells.rpt
report_checks -path_count 10 > $out/synth.paths.rpt

# Count the cells by threshold voltage and hold the SLVT share under its limit
set netlist [read [set channel [open $out/synth.v]]][close $channel]
set counts {}
foreach {- vt} [regexp -all -inline -line {^\s+\S+_ASAP7_75t_(R|L|SL)\s} $netlist] {
  dict incr counts $vt
}
set cells 0
dict for {vt count} $counts {
  incr cells $count
}
set macros [regexp -all -line {^\s+fakeregfile_\S+\s} $netlist]
set slvt [expr {[dict exists $counts SL] ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
set summary [format "cells %d (LVT %d, RVT %d, SLVT %d, %.1f%% SLVT), macros %d" $cells \
  [expr {[dict exists $counts L] ? [dict get $counts L] : 0}] [expr {[dict exists $counts R] ? [dict get $counts R] : 0}] \
  [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}] $slvt $macros]
puts $summary
set channel [open $out/synth.count.rpt w]
puts $channel $summary
close $channel
if {$slvt > $env(SLVT_LIMIT)} {
  error "SLVT share $slvt% is over the limit of $env(SLVT_LIMIT)%"
}
