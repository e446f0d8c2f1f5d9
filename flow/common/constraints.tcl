# Constraints that must match

# Read an SDC file and fail on any query in it that matches nothing
# The timer only warns about such a query, and the constraint behind it is then silently lost.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::unmatched {}
  foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [checked_QUERY {*}$args]
      if {![llength $found]} {
        lappend ::unmatched "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename checked_$query $query
  }
  if {$failed} {
    error $message
  }
  foreach query $::unmatched {
    puts "unmatched constraint: $query"
  }
  if {[llength $::unmatched]} {
    error "[llength $::unmatched] constraints in $file match nothing"
  }
}
