# Metal-only changes on spare cells

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]

# Note each cell's master, place and status, and every net's pins, before the change
set before_cells [dict create]
foreach inst [$chip_block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set before_nets [dict create]
foreach net [$chip_block getNets] {
  dict set before_nets [$net getName] [net_pins $net]
}

# Netlist queries
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_register {inst} {
  string match {SDF*} [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

# Find the registers of an RTL register name, bits in order
proc registers_of {base} {
  set found {}
  foreach inst [$::chip_block getInsts] {
    if {[regexp "^\\\\?[string map {. \\. [ \\[ ] \\]} $base](\\\\?\\\[(\\d+)\\\\?\\\])?\\\$" [$inst getName] -> - bit] &&
        [is_register $inst]} {
      lappend found [list [expr {$bit eq "" ? 0 : $bit}] $inst]
    }
  }
  if {![llength $found]} {
    error "no register $base"
  }
  lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}
}

proc register_of {base} {
  set found [registers_of $base]
  if {[llength $found] != 1} {
    error "$base has [llength $found] registers"
  }
  lindex $found 0
}

# Nets of a register's next state, back to the registers
proc fanin_nets {net {seen {}}} {
  if {[dict exists $seen [$net getName]]} {
    return $seen
  }
  dict set seen [$net getName] $net
  set cell [driver $net]
  if {$cell eq "" || [is_register $cell]} {
    return $seen
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set seen [fanin_nets [$iterm getNet] $seen]
    }
  }
  return $seen
}

# Registers that a cell's output reaches through logic, by name
proc reached_registers {cell {seen {}}} {
  if {$cell eq "" || [dict exists $seen [$cell getName]]} {
    return $seen
  }
  dict set seen [$cell getName] 0
  set net [[output_iterm $cell] getNet]
  if {$net eq "NULL"} {
    return $seen
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $load]} {
      dict set seen [$load getName] 1
    } else {
      set seen [reached_registers $load $seen]
    }
  }
  return $seen
}

# Trace a register's output through buffers and inverters
# Returns a dict of net name and polarity, 0 for the register's QN and 1 for its complement.
proc output_tree {register} {
  set root [pin_net $register QN]
  set polarity [dict create [$root getName] 0]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$cell getMaster] getName]]} {
        continue
      }
      set output [[output_iterm $cell] getNet]
      if {$output ne "NULL" && ![dict exists $polarity [$output getName]]} {
        dict set polarity [$output getName] \
          [expr {[dict get $polarity [$net getName]] ^ [string match INV* [[$cell getMaster] getName]]}]
        lappend pending $output
      }
    }
  }
  return $polarity
}

# Pick the net of a register's output tree with the wanted polarity, nearest to a point
proc tree_net {register polarity x y} {
  set best ""
  set best_distance 0
  dict for {name value} [output_tree $register] {
    if {$value != $polarity} {
      continue
    }
    set net [$::chip_block findNet $name]
    set cell [driver $net]
    if {$cell eq ""} {
      continue
    }
    lassign [[output_iterm $cell] getAvgXY] - px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no net of polarity $polarity from [$register getName]"
  }
  return $best
}

# Cell functions from the Liberty files of the stage
# Each output's function becomes a Tcl expression over the array v of pin values.
set cell_function [dict create]
foreach lib $env(LIBERTY_FILES) {
  if {[string match *.gz $lib]} {
    set text [exec zcat $lib]
  } else {
    set channel [open $lib]
    set text [read $channel]
    close $channel
  }
  set start 0
  while {[regexp -start $start -indices {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text match name_range]} {
    set name [string range $text {*}$name_range]
    set next [lindex [regexp -start [lindex $match 1] -indices -inline {\n\s*cell\s*\(} $text] 0]
    set end [expr {$next eq "" ? [string length $text] : [lindex $next 0]}]
    set body [string range $text [lindex $match 1] $end]
    foreach {- pin function} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?\mfunction\s*:\s*"([^"]+)"} $body] {
      set expression [regsub -all {\m([A-Za-z_]\w*)\M} [string map {* && + || ' ""} $function] {$v(\1)}]
      dict set cell_function $name $pin $expression
    }
    set start $end
  }
}

# Value of a net with the given register outputs, from the cells' functions
proc net_value {net values} {
  if {[dict exists $values [$net getName]]} {
    return [dict get $values [$net getName]]
  }
  set cell [driver $net]
  if {$cell eq "" || [is_register $cell]} {
    error "net [$net getName] reaches [expr {$cell eq "" ? "no driver" : [$cell getName]}] without a value"
  }
  set master [[$cell getMaster] getName]
  set output [[[output_iterm $cell] getMTerm] getName]
  if {![dict exists $::cell_function $master $output]} {
    error "no function of $master/$output"
  }
  array set v {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set v([[$iterm getMTerm] getName]) [net_value [$iterm getNet] $values]
    }
  }
  expr [dict get $::cell_function $master $output] ? 1 : 0
}

# Spare cells: spare_CLUSTER_KIND_INDEX, free while every input is on a tie net and the output is open
proc spare_kind {inst} {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind]} {
    return ""
  }
  return $kind
}

proc spare_cluster {inst} {
  regexp {^spare_(\d+)_} [$inst getName] -> cluster
  return $cluster
}

proc is_tie_net {net} {
  string match spare_*_zero_* [$net getName]
}

proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![is_tie_net $net]} {
      return 0
    }
  }
  return 1
}

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean place of pins and cells
proc anchor {objects} {
  set x 0
  set y 0
  foreach object $objects {
    if {[string match *dbITerm* $object]} {
      lassign [$object getAvgXY] - px py
    } else {
      lassign [cell_center $object] px py
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  list [expr {$x / [llength $objects]}] [expr {$y / [llength $objects]}]
}

# Touched nets and used spares
set touched [dict create]
set used {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Take the nearest free spare of a kind to a point, and free its inputs from the tie nets
proc take_spare {kind point purpose} {
  lassign $point x y
  set best ""
  foreach inst [$::chip_block getInsts] {
    if {[spare_kind $inst] ne $kind || ![is_free_spare $inst]} {
      continue
    }
    lassign [cell_center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind"
  }
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [is_tie_net $net]} {
      touch $net
      detach $iterm
    }
  }
  lappend ::used [list [$best getName] $kind [spare_cluster $best] [expr {double($best_distance) / $::dbu}] $purpose]
  puts [format "eco: %s (%s, cluster %s) for %s, %.1f um from its logic" [$best getName] $kind \
    [spare_cluster $best] $purpose [expr {double($best_distance) / $::dbu}]]
  return $best
}

# Take a pin off its net and put it on another
# The spares' tie nets and cells are dont_touch, which the database enforces on every edit, so the
# mark is lifted for the edit and put back.
proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Connect a pin to a net, taking it off the net it was on
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    detach $iterm
  }
  attach $iterm $net
  touch $net
}

# Give a spare's output a new net
proc output_net {inst name} {
  set net [odb::dbNet_create $::chip_block $name]
  if {$net eq "NULL"} {
    error "can't create net $name"
  }
  [output_iterm $inst] connect $net
  touch $net
  return $net
}

# Move every load of a net but the given pins to another net
proc move_loads {from to keep} {
  set moved 0
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $keep} {
      continue
    }
    detach $iterm
    attach $iterm $to
    incr moved
  }
  touch $from
  touch $to
  return $moved
}

# Move the loads of a net, and of its buffers and inverters, that reach only the given registers
# Each load goes to the replacement net of its polarity: 0 where it is that of the net, 1 where it is the
# complement. A buffer or inverter that reaches both kinds of register stays and its own loads are
# sorted; a gate that does stops the change.
proc move_register_loads {net polarity targets replacements keep} {
  set moved 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || $iterm in $keep} {
      continue
    }
    set cell [$iterm getInst]
    if {[is_register $cell]} {
      set reached [list [$cell getName]]
    } else {
      set reached [dict keys [dict filter [reached_registers $cell] value 1]]
    }
    set others [lmap name $reached {expr {$name in $targets ? [continue] : $name}}]
    if {![llength $others]} {
      detach $iterm
      attach $iterm [dict get $replacements $polarity]
      touch $net
      touch [dict get $replacements $polarity]
      incr moved
    } elseif {[llength $others] < [llength $reached]} {
      if {![regexp {^(BUF|INV)x} [[$cell getMaster] getName]]} {
        error "[$cell getName] reaches [lindex $others 0] and the registers of the change"
      }
      set inverts [string match INV* [[$cell getMaster] getName]]
      incr moved [move_register_loads [[output_iterm $cell] getNet] [expr {$polarity ^ $inverts}] $targets \
        $replacements $keep]
    }
  }
  return $moved
}

# Nearest leaf net of a clock to a cell, by the nearest register that it clocks
proc nearest_leaf_net {clock_pattern inst} {
  lassign [cell_center $inst] x y
  set best ""
  foreach register [$::chip_block getInsts] {
    if {![is_register $register] || $register eq $inst} {
      continue
    }
    set iterm [$register findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![string match $clock_pattern [[$iterm getNet] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$iterm getNet]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net matches $clock_pattern"
  }
  return $best
}

# Put a flop on the scan chain ahead of the nearest chained register
# The chain enters a register at SI from the QN of the one before it, and SE comes from that register.
proc stitch_before_nearest {flop} {
  lassign [cell_center $flop] x y
  set best ""
  foreach register [$::chip_block getInsts] {
    if {![is_register $register] || $register eq $flop || [string match spare_* [$register getName]]} {
      continue
    }
    set iterm [$register findITerm SI]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [driver [$iterm getNet]]
    if {$source eq "" || ![is_register $source]} {
      continue
    }
    lassign [$iterm getAvgXY] - px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no chained register"
  }
  set chain [pin_net $best SI]
  puts "eco: [$flop getName] stitched between [[driver $chain] getName] and [$best getName]"
  connect $flop SE [pin_net $best SE]
  connect $flop SI $chain
  connect $best SI [pin_net $flop QN]
  return $best
}

# Check that no cell was added, removed, moved, turned or resized
proc check_cells {} {
  set now [dict create]
  set changed {}
  foreach inst [$::chip_block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set now $name 1
    if {![dict exists $::before_cells $name]} {
      lappend changed "added $name"
    } elseif {[dict get $::before_cells $name] ne $state} {
      lappend changed "changed $name"
    }
  }
  foreach name [dict keys $::before_cells] {
    if {![dict exists $now $name]} {
      lappend changed "removed $name"
    }
  }
  if {[llength $changed]} {
    error "cells changed: [lrange $changed 0 9]"
  }
  puts "eco: [dict size $now] cells, none added, removed, moved or resized"
}

# Nets whose pins differ from the start
proc changed_nets {} {
  set changed [dict create]
  foreach net [$::chip_block getNets] {
    set name [$net getName]
    if {![dict exists $::before_nets $name] || [dict get $::before_nets $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Write the used spares and the changed nets
proc write_change_reports {} {
  set channel [open $::report_dir/change.spares.csv w]
  puts $channel "name,kind,cluster,distance_um,function"
  foreach row $::used {
    lassign $row name kind cluster distance purpose
    puts $channel [format "%s,%s,%s,%.1f,\"%s\"" $name $kind $cluster $distance [string map {\" \"\"} $purpose]]
  }
  close $channel
  set channel [open $::report_dir/change.nets.txt w]
  puts $channel [join [lsort [dict keys [changed_nets]]] \n]
  close $channel
}

# Take the wires off the nets whose pins changed, and write the DEF and the net list that the router reads
# The router then runs on a copy in which every other net is held, so that no other wire moves.
proc unroute_changed_nets {} {
  global block_dir
  set changed [changed_nets]
  foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set channel [open $block_dir/change.route_nets.txt w]
  puts $channel [join [lsort [dict keys $changed]] \n]
  close $channel
  write_def $block_dir/change.unrouted.def
  puts "eco: [dict size $changed] nets to route, written to $block_dir/change.unrouted.def"
}
