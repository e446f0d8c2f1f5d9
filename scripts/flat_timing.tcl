# Flat timing of one mode

source scripts/flat_design.tcl

# Report setup and hold at each corner
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  puts [format "flat: timing %s %s setup %.1f %.1f hold %.1f %.1f" $env(MODE) $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -digits 1 > $env(REPORT_DIR)/$env(MODE).$corner.setup.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 1 > $env(REPORT_DIR)/$env(MODE).$corner.hold.rpt
}
puts "flat: done"
