# Paths between clk and axi_clk

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
read_spef $env(BLOCK_DIR)/final.spef

# Report the worst path each way, setup at the slow corner and hold at the fast one
set kind [expr {$env(CORNER) eq "SS" ? "max" : "min"}]
foreach {from to} {clk axi_clk axi_clk clk} {
  set path [lindex [find_timing_paths -path_delay $kind -from [get_clocks $from] -to [get_clocks $to]] 0]
  if {$path eq ""} {
    error "crossing: no $kind path from $from to $to"
  }
  puts [format "crossing %s %s from %s to %s: %+.1f ps, %s -> %s" $env(CORNER) \
    [expr {$kind eq "max" ? "setup" : "hold"}] $from $to [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
