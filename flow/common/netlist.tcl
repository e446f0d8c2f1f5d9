# Functional netlist for the equivalence check

source flow/common/setup.tcl
set chip_block [ord::get_db_block]

# Drop the scan outputs, which the RTL ties low
# The chains are checked by the scan shift simulation, and the check holds scan_en low.
foreach bterm [$chip_block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write the netlist without physical-only cells
# Taps and endcaps have supply pins only, and no Liberty view for the checker.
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
write_verilog -remove_cells [lsort -unique $physical] $env(NETLIST_FILE)
puts "== wrote $env(NETLIST_FILE)"
