# Resolved constraints of one mode

source flow/common/setup.tcl

# Read the routed wires at every corner of the session
proc read_parasitics {} {
  global env corner hold_corner
  foreach scene [lsort -unique [list $corner $hold_corner]] {
    read_spef -corner $scene $env(SPEF_FILE)
  }
}
read_parasitics

# Read the mode's constraints behind the built tree
# The port budgets then name the register at the mean clock arrival, as in sign-off. Written
# constraints are read as they stand, so that they must carry the propagated clock themselves. The
# constraints set loads after the parasitics were read, so the parasitics are read once more.
read_constraints $env(MODE_SDC)
if {[info exists env(OUTPUT_SDC)]} {
  set_propagated_clock [all_clocks]
}
read_parasitics

# Report the worst slack, which the resolved constraints must give again
foreach scene [lsort -unique [list $corner $hold_corner]] {
  set found [sta::find_scene $scene]
  puts [format "sdc: slack %s setup %.2f hold %.2f" $scene \
    [expr {[sta::worst_slack_scene $found max] * 1e12}] [expr {[sta::worst_slack_scene $found min] * 1e12}]]
}

# Write the constraints as plain numbers and names
# The driving cells lose their library, which names the slow corner's and is missing from a
# session of another corner.
if {[info exists env(OUTPUT_SDC)]} {
  write_sdc -digits 4 $env(OUTPUT_SDC)
  set channel [open $env(OUTPUT_SDC)]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
  set channel [open $env(OUTPUT_SDC) w]
  puts -nonewline $channel $text
  close $channel
  puts "== wrote $env(OUTPUT_SDC)"
}
