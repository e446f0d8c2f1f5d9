# Worst paths through the nets of a change

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
foreach scene [lsort -unique [list $corner $hold_corner]] {
  read_spef -corner $scene $env(SPEF_FILE)
}

# Read the worst slack of a report, or nothing for a net that no timed path crosses
proc worst_slack {net delay scene} {
  with_output_to_variable text {
    report_checks -through [get_nets $net] -path_delay $delay -scenes $scene -digits 1 -fields {}
  }
  if {[regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return $slack
  }
  return ""
}

# Time each net of the change that this database holds
set channel [open $env(NETS_FILE)]
set names [split [string trim [read $channel]] \n]
close $channel
set output [open $env(PATHS_FILE) w]
puts $output "net,setup_${corner}_ps,hold_${hold_corner}_ps"
set timed 0
foreach name $names {
  if {[string match spare_*_zero_* $name] || [get_nets -quiet $name] eq ""} {
    continue
  }
  puts $output "$name,[worst_slack $name max $corner],[worst_slack $name min $hold_corner]"
  incr timed
}
close $output
puts "== wrote $env(PATHS_FILE), $timed nets"
