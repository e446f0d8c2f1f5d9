# Plain channels of a top's plan

if {[catch {package require json}]} {
  lappend auto_path {*}[glob -nocomplain /usr/share/tcltk /usr/lib/tcltk]
  package require json
}

# Return the placement blockages that the floorplan draws in the plain channels of plan_level
# The boxes are those of the floorplan's own rule: each channel of 12 um or less between two banks of one
# row, west of the notch, from the last tap at its west end to the first tap at its east end. A box is a
# list of x0 y0 x1 y1 in um.
proc plain_channel_boxes {chip_block plan_level} {
  set channel [open flow/lke_top/floorplans.json]
  set plan [dict get [json::json2dict [read $channel]] $plan_level]
  close $channel
  if {![dict exists $plan plain_channels_blocked] || ![dict get $plan plain_channels_blocked]} {
    return {}
  }

  set bank_boxes {}
  set notch_bank [lindex [lsearch -inline -index 1 [dict get $plan banks] [lindex [dict get $plan notch_columns] 0]] 0]
  foreach instance [$chip_block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    set bank_box [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    lappend bank_boxes $bank_box
    if {[$instance getName] eq $notch_bank} {
      set notch_x [lindex $bank_box 0]
    }
  }
  if {![info exists notch_x]} {
    error "plain channels: no bank $notch_bank at the notch's west edge"
  }

  # Round the notch's west edge onto the column grid, as the floorplan's columns are
  set column_grid 0.432
  set notch_x [expr {round($notch_x / $column_grid) * $column_grid}]
  set boxes {}
  foreach west $bank_boxes {
    foreach east $bank_boxes {
      lassign $west west_x0 west_y0 west_x1 west_y1
      lassign $east east_x0 east_y0 east_x1 east_y1
      if {$east_x0 <= $west_x1 || abs($east_y0 - $west_y0) > 0.01 || $east_x0 - $west_x1 > 12.0} continue
      if {$west_x1 < $notch_x && $east_x0 >= $notch_x - $column_grid} continue
      set middle [expr {($west_x1 + $east_x0) / 2.0}]
      set free_x0 $west_x1
      set free_x1 $east_x0
      foreach instance [$chip_block getInsts] {
        if {[[$instance getMaster] getType] ne "CORE_WELLTAP"} continue
        set box [$instance getBBox]
        set x0 [ord::dbu_to_microns [$box xMin]]
        set x1 [ord::dbu_to_microns [$box xMax]]
        set y0 [ord::dbu_to_microns [$box yMin]]
        if {$x1 <= $west_x1 || $x0 >= $east_x0 || $y0 < $west_y0 || $y0 >= $west_y1} continue
        if {$x0 < $middle} {
          set free_x0 [expr {max($free_x0, $x1)}]
        } else {
          set free_x1 [expr {min($free_x1, $x0)}]
        }
      }
      lappend boxes [list $free_x0 $west_y0 $free_x1 $west_y1]
    }
  }
  return $boxes
}

# Draw the plain channels' blockages again
# A stage that places or moves cells on a filled top calls this first, after remove_fillers, so that
# its cells stay out of the channels as in the placement of the start level.
proc draw_channel_blockages {chip_block plan_level} {
  set boxes [plain_channel_boxes $chip_block $plan_level]
  foreach box $boxes {
    create_blockage -region $box
  }
  return [llength $boxes]
}
