# Partition views

source flow/common/setup.tcl
set corner $env(CORNER)
set views $block_dir/views

# Read the constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the timing view, and the
# top puts its own drivers at the block's pins.
set sdc $views/$block.view.sdc
set source [open $env(SDC_FILE)]
set copy [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} [string trimleft $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_constraints $sdc
source flow/common/rc.tcl

# Extract the wires of a routed layout, or estimate them from the placement
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_corners $views/$block
} else {
  estimate_parasitics -placement
}

# Write the timing view of this corner
write_timing_model -library_name ${block}_$corner $views/${block}_$corner.lib
puts "== wrote $views/${block}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
  puts "== wrote $views/$block.lef"
}
