# Final layout

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set chip_block [ord::get_db_block]

# Check the routed layout
check_placement -verbose -report_file_name $report_dir/final.placement.rpt

# Save the final database and DEF
save_stage

# Write the netlist without physical-only cells
# Taps and fillers have supply pins only, and no Liberty view.
set physical {}
foreach inst [$chip_block getInsts] {
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $block_dir/final.v
puts "== wrote $block_dir/final.v"

# Report timing and the clock tree on extracted wires
extract_corners $block_dir/final
report_clocks
report_corners
report_design_area
run_hooks
