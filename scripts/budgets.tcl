# Timing at the block's pins in the flat design

source scripts/flat_design.tcl
set corner [lindex $corners 0]
puts "budget: session $env(MODE) $corner"

# Read the early and late arrival of a clock's rising edge at a register clock pin, in ps after the edge
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  list [expr {$early - $edge}] [expr {$late - $edge}]
}

# Read a timing property of a pin, or nothing where the pin has no such time
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return {}
  }
  return $value
}

# Sum up the clock arrival at every copy's registers as the bank's sign-off helper picks them
# Macros and clock gates are no sinks of the tree.
set sinks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set copy [lindex [split $name /] 0]
    if {$copy ni $env(BLOCK_INSTANCES)} {
      continue
    }
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {![llength $arrival]} {
      continue
    }
    dict lappend sinks $copy [list [get_name $clock] {*}$arrival]
  }
}
foreach copy $env(BLOCK_INSTANCES) {
  if {![dict exists $sinks $copy]} {
    puts "budget: clock $copy none"
    continue
  }
  set entries [dict get $sinks $copy]
  set names [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set early [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
  set late [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
  puts [format "budget: clock %s %s %d %.3f %.3f" $copy [join $names ,] [llength $entries] $early $late]
}

# Report each signal pin of each copy
# The inner net of a pin holds the bank's own cells at that pin. Every other leaf pin on the flat net is the top's
# side, which may be a pin of another copy or of the same copy through another of its pins.
foreach copy $env(BLOCK_INSTANCES) {
  foreach pin [get_pins $copy/*] {
    set name [string range [get_full_name $pin] [string length $copy/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      puts "budget: other $copy $name $direction"
      continue
    }
    set inner {}
    set inner_names {}
    set term [$pin term]
    if {$term ne "NULL" && $term ne ""} {
      foreach leaf [get_pins -quiet -of_objects [$term net]] {
        if {[$leaf is_leaf]} {
          lappend inner $leaf
          dict set inner_names [get_full_name $leaf] 1
        }
      }
    }
    set outer {}
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      if {([$leaf is_leaf] || [$leaf is_top_level_port]) && ![dict exists $inner_names [get_full_name $leaf]]} {
        lappend outer $leaf
      }
    }
    $iterator finish

    if {$direction eq "input"} {
      set starts [lmap leaf $inner {if {[$leaf is_load]} {set leaf} else continue}]
      set ends $starts
      set far [lmap leaf $outer {if {[$leaf is_driver]} {get_full_name $leaf} else continue}]
      if {1 in [lmap leaf $starts {sta::is_clock $leaf}]} {
        puts "budget: other $copy $name clock"
        continue
      }
    } else {
      set starts [lmap leaf $inner {if {[$leaf is_driver]} {set leaf} else continue}]
      set ends [lmap leaf $outer {if {[$leaf is_load] || [$leaf is_top_level_port]} {set leaf} else continue}]
      set far [lmap leaf $ends {get_full_name $leaf}]
    }
    set logic [lsort -unique [lmap leaf $starts {sta::pin_sim_logic_value $leaf}]]
    if {![llength $logic]} {
      set logic -
    }

    # Take the latest and earliest arrival at the starts and the worst slack at the ends, by edge
    set times {}
    foreach edge {rise fall} {
      foreach side {max min} {
        set arrivals [lmap leaf $starts {pin_time $leaf arrival_${side}_$edge}]
        set slacks [lmap leaf $ends {pin_time $leaf slack_${side}_$edge}]
        set arrivals [lsearch -all -inline -not $arrivals {}]
        set slacks [lsearch -all -inline -not $slacks {}]
        dict set times $side $edge arrival [expr {[llength $arrivals] ? [tcl::mathfunc::$side {*}$arrivals] : ""}]
        dict set times $side $edge slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
      }
    }

    # Inputs take the arrival at the bank's first cells; outputs the required time at the bank's driver,
    # seen from the top's side alone, which is the driver's arrival plus the slack at the top's loads
    set values {}
    foreach side {max min} {
      set arrival {}
      set required {}
      foreach edge {rise fall} {
        set at [dict get $times $side $edge arrival]
        set slack [dict get $times $side $edge slack]
        if {$at eq ""} {
          continue
        }
        lappend arrival $at
        if {$slack ne ""} {
          lappend required [expr {$side eq "max" ? $at + $slack : $at - $slack}]
        }
      }
      set worst [expr {$side eq "max" ? "min" : "max"}]
      lappend values [expr {[llength $arrival] ? [format %.3f [tcl::mathfunc::$side {*}$arrival]] : "-"}]
      lappend values [expr {[llength $required] ? [format %.3f [tcl::mathfunc::$worst {*}$required]] : "-"}]
    }
    if {![llength $far]} {
      set far -
    } elseif {[llength $far] > 1} {
      set far "[lindex $far 0]+[expr {[llength $far] - 1}]"
    } else {
      set far [lindex $far 0]
    }
    puts "budget: $direction $copy $name [join $logic ,] [join $values] [llength $starts] [llength $ends] $far"
  }
}
puts "flat: done"
