# lke_top clock tree

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source flow/lke_top/rc.tcl
set chip_block [ord::get_db_block]

# Apply the layout tool's own settings, which later stages keep
set settings $env(FLOW_HOOKS)/settings.tcl
if {[file exists $settings]} {
  source $settings
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the ports
buffer_ports

# Read the bank's own insertion delay at each corner
# The bank's views give the clock tree path from its clk pin to its registers, early and late.
# The arrival midway between them, at a sharp clock edge, is what the top balances against.
set bank_insertion {}
foreach lib [concat $env(LIBERTY_FILES) [expr {[info exists env(HOLD_LIBERTY_FILES)] ? $env(HOLD_LIBERTY_FILES) : ""}]] {
  if {![regexp {lke_bank_(\w+)\.lib$} $lib -> lib_corner]} continue
  set text [read [set channel [open $lib]]][close $channel]
  set ends {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([-0-9.]+),}]
    regexp $pattern $text -> first
    lappend ends $first
  }
  dict set bank_insertion $lib_corner [expr {([lindex $ends 0] + [lindex $ends 1]) / 2}]
  puts [format "lke_bank insertion delay at %s: %.1f ps (%.1f to %.1f)" $lib_corner \
    [dict get $bank_insertion $lib_corner] {*}$ends]
}

# Build the trees with LVT buffers only
# The builder takes the banks' insertion delay from their views and clocks their pins that much
# ahead of the spine's registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx12_ASAP7_75t_L {*}[tool_options clock_tree_synthesis]

# Give the port buffers plain clock gates where the plan asks for it
# Each entry's gate takes its enable straight from a request port, after 500 ps outside on a release
# port. The builder sized some of these gates to DC variants, which need about 107 ps of enable setup at
# SS against 60 ps for a plain gate of the same footprint family, and in the large-table top that left
# the release ports' enables 9 ps short. The largest plain gate drives the few tree buffers behind it.
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/lke_top/floorplans.json]
set plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel
if {[dict exists $plan plain_port_gates] && [dict get $plan plain_port_gates]} {
  set plain {ICGx2p67DC ICGx3 ICGx4DC ICGx4 ICGx5p33DC ICGx5 ICGx6p67DC ICGx5 ICGx8DC ICGx5}
  set swapped 0
  foreach gate [get_cells -hierarchical {port*.u_buffer.entry*.u_clock_gate.*}] {
    if {![regexp {^(ICG\w+)_ASAP7_75t_R$} [get_property $gate ref_name] -> kind]} continue
    if {![dict exists $plain $kind]} continue
    replace_cell $gate [get_lib_cells [dict get $plain $kind]_ASAP7_75t_R]
    set_dont_touch $gate
    incr swapped
  }
  puts "lke_top cts: $swapped port buffer clock gates made plain"
}

# Time the tree, and the port budgets that follow it
set ::clock_tree_built 1
read_constraints $env(SDC_FILE)
estimate_parasitics -placement

# Report the banks' registers against the spine's
# A bank's registers see its clk pin's arrival plus its insertion delay.
proc report_banks {} {
  global corner hold_corner bank_insertion
  foreach scene [dict keys [dict create $corner 1 $hold_corner 1]] {
    set mean [mean_clock_arrival clk $scene]
    set axi_mean [mean_clock_arrival axi_clk $scene]
    set bank_ends {}
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
      set pin_arrival [clock_arrival [get_pins $bank/clk] $scene]
      lappend bank_ends [expr {$pin_arrival + [dict get $bank_insertion $scene]}]
      puts [format "clock at %s: %s pin %.1f ps, registers %.1f ps" $scene $bank $pin_arrival [lindex $bank_ends end]]
    }
    set early [tcl::mathfunc::min {*}$bank_ends]
    set late [tcl::mathfunc::max {*}$bank_ends]
    puts [format "clock at %s: spine clk mean %.1f ps, axi_clk mean %.1f ps, bank registers %.1f to %.1f ps, skew to the spine %.1f to %.1f ps" \
      $scene $mean $axi_mean $early $late [expr {$early - $mean}] [expr {$late - $mean}]]
  }
}
report_clocks
report_banks

# Delay a branch of the tree with buffers in front of its loads, one at a time, while
# that brings its arrival at the slow corner closer to the target, or leaves it at most late_bound
# after it
# The buffers are LVT like the tree's, so that a branch balanced at the slow corner stays so at the
# fast one. RVT ones left axi_clk 20 ps ahead of clk at FF, which the crossings paid in hold buffers.
proc pad_branch {name loads location measure target {late_bound 0}} {
  set chip_block [ord::get_db_block]
  set error [expr {$target - [{*}$measure]}]
  set count 0
  while {$error > 0} {
    set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delay]
    estimate_parasitics -placement
    set next [expr {$target - [{*}$measure]}]
    if {abs($next) >= abs($error) && !($next < 0 && -$next <= $late_bound)} {
      set instance [$chip_block findInst [get_full_name $buffer]]
      set input [[$instance findITerm A] getNet]
      set output [[$instance findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $instance} continue
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $instance
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set_dont_touch $buffer
    set error $next
    incr count
  }
  puts [format "%s: %d delay buffers, %.1f ps from the target of %.1f ps" $name $count $error $target]
}

# Balance each bank's registers to the spine's mean at the slow corner
# A buffer costs about 26 ps, so a bank can be left 13 ps early or put 13 ps late. Late is taken up to
# the 15 ps that the banks may lie from the spine's mean, because an early bank spends its outputs'
# hold budget at the trunk registers (a few ps), and a late one its inputs' hold budget (40 ps or more).
set spine_mean [mean_clock_arrival clk $corner]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7} {
  set box [[[$chip_block findInst $bank] findITerm clk] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  pad_branch ${bank}_clk [list $bank/clk] $location \
    [list apply {{pin} { expr {[clock_arrival [get_pins $pin] $::corner] + [dict get $::bank_insertion $::corner]} }} $bank/clk] \
    $spine_mean 15.0
}

# Delay the axi_clk tree at its root to the spine's mean
# The AXI4-Lite registers are few and stand at the west end, so their own tree is far
# shorter than that of clk, and the synchronous crossing needs the two aligned.
set axi_root [$chip_block findNet axi_clk]
set axi_loads {}
foreach iterm [$axi_root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axi_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}
pad_branch axi_clk_root $axi_loads [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
  [list mean_clock_arrival axi_clk $corner] $spine_mean
report_clocks
report_banks
report_corners

# Repair setup and hold, then legalize
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts.placement.rpt
estimate_parasitics -placement

# Report and save
report_clocks
report_banks
report_corners
report_design_area
save_stage
run_hooks
