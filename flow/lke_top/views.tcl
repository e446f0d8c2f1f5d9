# lke_top views

source flow/common/setup.tcl
set view_dir $env(VIEW_DIR)
file mkdir $view_dir

# Read the functional constraints without driving cells
# A driving cell on the clock port would be counted into every arc of the timing view.
set sdc $view_dir/${block}_$corner.view.sdc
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
set_propagated_clock [all_clocks]
source $rc_script

# Time the routed wires
read_spef $env(SPEF_FILE)

# Write the timing view of this corner
write_timing_model -library_name ${block}_$corner $view_dir/${block}_$corner.lib
puts "== wrote $view_dir/${block}_$corner.lib"

# Write the abstract once, with the slow corner
# The notch obstructions are added to it afterwards.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$block.abstract.lef
  puts "== wrote $view_dir/$block.abstract.lef"
}
