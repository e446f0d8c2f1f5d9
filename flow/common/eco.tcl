# Routed-layout repair

source flow/common/setup.tcl
read_constraints $env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer M5
set chip_block [ord::get_db_block]

# Time the routed wires as the route stage extracted them
foreach scene [lsort -unique [list $corner $hold_corner]] {
  read_spef -corner $scene $block_dir/route.spef
}
report_corners

# Read the level's plan
if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}
set plan_channel [open flow/$block/floorplans.json]
set plan [dict get [json::json2dict [read $plan_channel]] $level]
close $plan_channel

# Tell whether the plan repairs the scan enable
# The functional constraints hold scan_en at 0, which hides its tree's slews from the repairs, and over a
# wide level its routed wires take some of its pins over the slew limit. Such a level lifts the constant
# while it repairs slew.
proc scan_enable_free {} {
  global plan
  expr {[dict exists $plan repair_scan_enable] && [dict get $plan repair_scan_enable]}
}

# Repair hold, and slew and load, then route again every net with a new, resized or moved cell
# $margin is the hold slack to aim for, and $name names the round's reports.
proc repair_and_route {name margin {rebalance 0}} {
  global chip_block report_dir top_routing_layer block dropped_nets slowed
  set dropped_nets {}
  set slowed [dict create]
  set before [dict create]
  foreach inst [$chip_block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3-$top_routing_layer 0.25
  global_route -start_incremental
  if {[scan_enable_free]} {
    unset_case_analysis [get_ports scan_en]
  }
  repair_design -slew_margin 10 -cap_margin 10
  if {[scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }

  # Mend setup on the extracted wires of a top, by a few cells in place
  # The tops' release inputs come out of routing a few ps either side of their budget, with hold
  # buffers on some of their paths. The banks keep their routes as they are.
  if {$name eq "eco" && $block eq "lke_top"} {
    repair_timing -setup -setup_margin 10 -few_cells -skip_cell_moves
  }
  if {$rebalance} {
    drop_hold_buffers_on_late_paths
    pad_hold_misses $margin
  }
  repair_timing -hold -hold_margin $margin
  pad_hold_misses $margin
  if {$rebalance} {
    slow_early_cells $margin
  }
  detailed_placement

  # Take the wires off every net with a new, resized or moved cell
  set touched [dict create]
  foreach inst [$chip_block getInsts] {
    set name_now [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name_now] && [dict get $before $name_now] eq $now} {
      continue
    }
    if {[dict exists $slowed $name_now]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $dropped_nets {
    set net [$chip_block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco $name: [dict size $touched] nets to route again"

  global_route -end_incremental -congestion_report_file $report_dir/$name.congestion.rpt
  detailed_route -output_drc $report_dir/$name.drc.rpt -top_routing_layer $top_routing_layer -verbose 1
  set violations [count_violations $report_dir/$name.drc.rpt]
  puts "router violations: $violations"
  puts "antenna violations: [check_antennas -report_file $report_dir/$name.antenna.rpt]"
  return $violations
}

# Delay each end that hold repair left short of its margin, on its early path
# Hold repair can leave an end whose early path shares its gate with a late one (RSZ-0064), such as a
# full adder whose carry comes late and whose operand comes straight from a port. A buffer in front
# of a gate's input on the early path delays that path alone. Walking back from the end's own gate, the
# pad goes in front of the first input whose late paths keep 25 ps of setup, about what a pad costs
# there at the slow corner, and it is taken out again if they then keep less than 5 ps. Each pass pads
# every such end once.
proc pad_hold_misses {margin} {
  global corner hold_corner chip_block
  set count 0
  set tried [dict create]
  for {set pass 0} {$pass < 3} {incr pass} {
    set padded [dict create]
    set inserted 0
    foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner -slack_max [expr {$margin * 1e-12}] \
        -group_path_count 50 -endpoint_path_count 1] {
      set pins [[$path_end path] pins]
      if {[get_full_name [lindex $pins 0]] ne [get_full_name [$path_end pin]]} {
        set pins [lreverse $pins]
      }
      set end [get_full_name [$path_end pin]]
      set end_slack [expr {[$path_end slack] * 1e12}]
      set kept ""
      set load ""
      for {set index 2} {$index < [llength $pins] - 1} {incr index 2} {
        set gate_input [lindex $pins $index]
        if {[get_property $gate_input direction] ne "input"} break
        set load [get_full_name $gate_input]
        if {[dict exists $padded $load]} break
        if {[dict exists $tried $load]} continue
        set late [find_timing_paths -path_delay max -scenes $corner -through $gate_input]
        set late_slack [expr {[llength $late] ? [[lindex $late 0] slack] * 1e12 : 1e6}]
        if {$late_slack < 25} {
          lappend kept [format "%s %.1f ps" $load $late_slack]
          continue
        }

        # Pad, and take the pad out again where the late paths lose too much
        dict set tried $load 1
        set instance [$chip_block findInst [get_full_name [get_property $gate_input instance]]]
        lassign [$instance getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $load] \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name hold_pad -net_name hold_pad
        set pad [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $gate_input] \
          -filter "direction == output"]]
        set late [find_timing_paths -path_delay max -scenes $corner -through $gate_input]
        set late_slack [expr {[llength $late] ? [[lindex $late 0] slack] * 1e12 : 1e6}]
        if {$late_slack < 5} {
          remove_buffers [get_full_name $pad]
          lappend kept [format "%s %.1f ps with a pad" $load $late_slack]
          continue
        }
        dict set padded $load 1
        puts [format "eco: hold pad in front of %s, end %s at %.1f ps, late paths keep %.1f ps" $load $end \
          $end_slack $late_slack]
        incr count
        incr inserted
        break
      }
      if {![dict exists $padded $load] && [llength $kept]} {
        puts "eco: no hold pad for $end, whose early path's inputs keep [join $kept {, }] of setup"
      }
    }
    if {!$inserted} break
  }
  puts "eco: $count hold pads"
}

# Slow the gates of the early paths that pads cannot mend, by a threshold voltage
# Where every input of an early path also carries a late path with less setup than a pad costs, a gate
# of the early path takes the next slower threshold voltage of the same footprint (SLVT to LVT to RVT),
# which delays it by a few ps and needs no new route. A swap stays only where the end's hold gains and
# the gate's late paths keep 5 ps of setup.
proc slow_early_cells {margin} {
  global corner hold_corner chip_block slowed
  set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
  set count 0
  for {set pass 0} {$pass < 6} {incr pass} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay min -scenes $hold_corner -slack_max [expr {$margin * 1e-12}] \
        -group_path_count 50 -endpoint_path_count 1] {
      set end_pin [$path_end pin]
      set end [get_full_name $end_pin]
      set pins [[$path_end path] pins]
      if {[get_full_name [lindex $pins 0]] ne $end} {
        set pins [lreverse $pins]
      }
      for {set index 1} {$index < [llength $pins] - 1} {incr index 2} {
        set output [lindex $pins $index]
        set cell [get_property $output instance]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)(_ASAP7_75t_(?:SL|L))$} $master -> base flavour] || [string match *DFF* $base] \
            || [string match SDF* $base] || [string match ICG* $base]} continue
        set target $base[dict get $slower $flavour]
        if {![llength [get_lib_cells -quiet $target]]} continue
        set before [get_property $end_pin slack_min]
        replace_cell $cell $target
        set after [get_property $end_pin slack_min]
        set late [find_timing_paths -path_delay max -scenes $corner -through $output]
        set late_slack [expr {[llength $late] ? [[lindex $late 0] slack] : 1.0}]
        if {$after <= $before || $late_slack < 5e-12} {
          replace_cell $cell $master
          continue
        }
        dict set slowed [get_full_name $cell] 1
        puts [format "eco: %s from %s to %s, end %s at %.1f ps, late paths keep %.1f ps" [get_full_name $cell] \
          $master $target $end $after [expr {$late_slack * 1e12}]]
        incr count
        incr swapped
        break
      }
    }
    if {!$swapped} break
  }
  puts "eco: $count gates of early paths slowed"
}

# Take out the hold buffers on the paths that miss setup
# Hold repair before routing buffers the shared end of a port's hash cone, where its early branch meets the
# late ones, and its buffers then cost the late branches the setup that they miss after routing. The
# buffers go, and the pads above delay the early branches alone. The nets that a buffer joined are routed
# again.
proc drop_hold_buffers_on_late_paths {} {
  global corner chip_block dropped_nets
  set buffers [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes $corner -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set instance [get_property $pin instance]
      if {$instance eq "" || ![string match hold* [get_full_name $instance]]} continue
      if {![string match BUF* [get_property $instance ref_name]]} continue
      dict set buffers [get_full_name $instance] 1
    }
  }
  foreach name [dict keys $buffers] {
    set instance [$chip_block findInst $name]
    foreach pin {A Y} {
      lappend dropped_nets [[[$instance findITerm $pin] getNet] getName]
    }
  }
  if {[dict size $buffers]} {
    remove_buffers {*}[dict keys $buffers]
  }
  puts "eco: [dict size $buffers] hold buffers taken off paths that miss setup"
}

# Repair in rounds that are kept only where their new routes gain, where the plan asks for it
# In the large-table bank's crowded channels, the new routes of a plain repair detoured and lost up to
# 70 ps of setup. The hook repairs setup, hold, slew and load on extracted wires, routes each round,
# extracts it again and takes back the cells of a round that loses.
if {[dict exists $plan routed_repair] && [dict get $plan routed_repair]} {
  set hook $env(FLOW_HOOKS)/routed_repair.tcl
  if {![file exists $hook]} {
    error "the plan of $level asks for the routed repair, and $hook is missing"
  }
  remove_fillers
  set repair_margin 10
  set repair_report $report_dir/eco.drc.rpt
  if {[scan_enable_free]} {
    unset_case_analysis [get_ports scan_en]
  }
  source $hook
  if {[scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set violations [count_violations $repair_report]
  puts "router violations: $violations"

  # Pad what the routed repair left short of hold
  # It sizes and buffers at the ends, and a port path whose early and late branches meet at a full adder
  # can keep a few ps of hold that only a pad on the early branch mends.
  extract_corners $block_dir/eco_first
  set first_hold [sta::worst_slack_scene [sta::find_scene $hold_corner] min]
  puts [format "eco: hold at %s after the routed repair %.1f ps" $hold_corner [expr {$first_hold * 1e12}]]
  set first_setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set rebalance [expr {[dict exists $plan hold_off_late_paths] && [dict get $plan hold_off_late_paths] \
    && $first_setup < 0}]
  if {$first_hold < 2e-12 || $rebalance} {
    incr violations [repair_and_route eco_second 4 $rebalance]
  }
} else {
  # Repair on the extracted wires
  # The margins cover what the new wires of a repair add, which the estimate of a repaired
  # net leaves out until it is routed and extracted again.
  set violations [repair_and_route eco 10]

  # Repair again what the new wires left short of hold
  # A second round on the extracted wires of the first mends the few ends that the new wires
  # took below zero, with a small margin so that setup keeps what it has.
  extract_corners $block_dir/eco_first
  set first_hold [sta::worst_slack_scene [sta::find_scene $hold_corner] min]
  puts [format "eco: hold at %s after the first round %.1f ps" $hold_corner [expr {$first_hold * 1e12}]]
  if {$first_hold < 2e-12} {
    set violations [repair_and_route eco_second 4]
  }
}

# Fill the rows again
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose -report_file_name $report_dir/eco.placement.rpt
save_stage

# Report timing on extracted wires
extract_corners $block_dir/eco
report_corners
report_design_area
run_hooks

# Stop on what the router left
if {$violations} {
  error "$violations router violations are left, see $report_dir/eco.drc.rpt"
}
