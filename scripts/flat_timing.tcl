# Flat timing of one mode

source scripts/flat_design.tcl

# Read the worst paths of one check from a report, each as slack, data arrival, launch and capture clock
# latency, startpoint and endpoint, in ps and ordered by slack
proc worst_paths {corner delay count} {
  with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -group_path_count $count -digits 1}
  set paths {}
  foreach path [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
    set launch -
    set capture -
    set arrival -
    if {![regexp {Startpoint: (\S+).*Endpoint: (\S+).*\s([-0-9.]+)\s+slack \(} $path -> start end slack]} {
      error "flat: cannot read the path report: [string range $path 0 200]"
    }
    regexp {([-0-9.]+)\s+data arrival time} $path -> arrival
    set split [string first "data arrival time" $path]
    regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} [string range $path 0 $split] -> launch
    regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} [string range $path $split end] -> capture
    lappend paths [list $slack $arrival $launch $capture $start $end]
  }
  lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]
}

# Report setup and hold at each corner of the session
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts [format "flat: timing %s %s setup %.1f %.1f hold %.1f %.1f" $env(MODE) $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $env(REPORT_DIR)/$env(MODE).$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $env(REPORT_DIR)/$env(MODE).$corner.hold.rpt

  # List the ten worst paths of each check for the run records
  set list $env(REPORT_DIR)/$env(MODE).$corner.worst.txt
  set channel [open $list w]
  puts $channel "# Ten worst setup and hold paths of mode $env(MODE) at $corner, flat, in ps"
  puts $channel "# Latencies are those of the launching and capturing clock pins; an input port's launch is its delay's reference."
  puts $channel [format "%-6s %9s %9s %8s %8s  %s" check slack arrival launch capture "startpoint -> endpoint"]
  set listed 0
  foreach {check delay} {setup max hold min} {
    foreach path [worst_paths $corner $delay 10] {
      lassign $path slack arrival launch capture start end
      puts $channel [format "%-6s %9s %9s %8s %8s  %s -> %s" $check $slack $arrival $launch $capture $start $end]
      incr listed
    }
  }
  close $channel
  puts "flat: listed $listed paths in $list"
}
puts "flat: done"
