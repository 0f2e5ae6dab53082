# Taps beside the spare groups in the channel blockages. No filler goes into a blockage, so each row
# of such a group is an n-well island with no tap of its own, and sign-off's LVS found 28 of them in
# the first release run of 1.4. A tap goes at the end of each row after the routed repair, into a
# free site inside the channel, so that no other cell or wire moves.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width [$tap_master getWidth]

# Channels: the blockage pieces merged where they overlap in x
set spans {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set channels {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x1 x2
  if {[llength $channels] && $x1 < [lindex $channels end 1]} {
    lset channels end 1 [expr {max([lindex $channels end 1], $x2)}]
  } else {
    lappend channels [list $x1 $x2]
  }
}

proc channel_of {x channels {margin 0}} {
  foreach channel $channels {
    if {$x >= [lindex $channel 0] - $margin && $x < [lindex $channel 1] + $margin} {
      return $channel
    }
  }
  return ""
}

# Rows of the spare groups that stand in a channel, and every cell of the channels by row
set segments [dict create]
set occupied [dict create]
set margin [expr {3 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {[channel_of $x $channels $margin] eq ""} {
    continue
  }
  set right [expr {$x + [[$inst getMaster] getWidth]}]
  dict lappend occupied $y [list $x $right]
  set channel [channel_of $x $channels]
  if {$channel ne "" && [regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    set key [list $group $y]
    if {[dict exists $segments $key]} {
      lassign [dict get $segments $key] left end
      dict set segments $key [list [expr {min($left, $x)}] [expr {max($end, $right)}] $channel]
    } else {
      dict set segments $key [list $x $right $channel]
    }
  }
}

proc row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

# The cells that abut a group's row make one n-well with it: a run that reaches the channel's edge
# joins the filled rows beside the channel, and any other gets a tap at one of its ends
proc run_of {spans left right} {
  set spans [lsort -integer -index 0 $spans]
  set changed 1
  while {$changed} {
    set changed 0
    foreach span $spans {
      lassign $span x1 x2
      if {$x2 == $left && $x1 < $left} {
        set left $x1
        set changed 1
      }
      if {$x1 == $right && $x2 > $right} {
        set right $x2
        set changed 1
      }
    }
  }
  list $left $right
}

proc is_free {spans x width} {
  foreach span $spans {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# A gap narrower than a tap between two runs, or between a run and the channel's edge, is where a
# blockage sliver stands between two groups: a filler there joins the run to its neighbour
set filler_master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_L]
set site_width [$filler_master getWidth]
proc fill_gap {y x1 x2 group} {
  upvar occupied occupied block block filler_master filler_master site_width site_width fillers fillers
  set row [row_at $y]
  set count 0
  for {set x $x1} {$x + $site_width <= $x2} {incr x $site_width} {
    set filler [odb::dbInst_create $block $filler_master FILLER_spare_${group}_[incr fillers]]
    incr count
    $filler setOrient [$row getOrient]
    $filler setLocation $x $y
    $filler setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $site_width}]]
    lappend ::channel_cuts [list $x $y [expr {$x + $site_width}] [[$row getBBox] yMax]]
  }
  return $count
}

proc next_span {spans x direction} {
  set best ""
  foreach span $spans {
    lassign $span x1 x2
    if {$direction > 0 && $x1 >= $x && ($best eq "" || $x1 < [lindex $best 0])} {
      set best $span
    }
    if {$direction < 0 && $x2 <= $x && ($best eq "" || $x2 > [lindex $best 1])} {
      set best $span
    }
  }
  return $best
}

set ::channel_cuts {}
set taps 0
set joined 0
set fillers 0
set done [dict create]
dict for {key segment} $segments {
  lassign $key group y
  lassign $segment left right channel
  lassign $channel channel_left channel_right
  set placed 0
  for {set attempt 0} {$attempt < 8 && !$placed} {incr attempt} {
    lassign [run_of [dict get $occupied $y] $left $right] run_left run_right
    if {[dict exists $done [list $y $run_left]] || $run_left <= $channel_left || $run_right >= $channel_right} {
      incr joined [expr {![dict exists $done [list $y $run_left]]}]
      set placed 1
      break
    }
    foreach x [list $run_right [expr {$run_left - $tap_width}]] {
      if {$x < $channel_left || $x + $tap_width > $channel_right || ![is_free [dict get $occupied $y] $x $tap_width]} {
        continue
      }
      set row [row_at $y]
      set tap [odb::dbInst_create $block $tap_master TAP_spare_${group}_[incr taps]]
      $tap setOrient [$row getOrient]
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
      dict lappend occupied $y [list $x [expr {$x + $tap_width}]]
      lappend ::channel_cuts [list $x $y [expr {$x + $tap_width}] [[$row getBBox] yMax]]
      set placed 1
      break
    }
    if {$placed} {
      break
    }

    # No room for a tap at either end: fill the narrow gap on the right, or else on the left
    set next [next_span [dict get $occupied $y] $run_right 1]
    if {$next ne "" && [lindex $next 0] - $run_right < $tap_width && [lindex $next 0] - $run_right >= $site_width} {
      fill_gap $y $run_right [lindex $next 0] $group
      continue
    }
    set previous [next_span [dict get $occupied $y] $run_left -1]
    if {$previous ne "" && $run_left - [lindex $previous 1] < $tap_width && $run_left - [lindex $previous 1] >= $site_width} {
      fill_gap $y [lindex $previous 1] $run_left $group
      continue
    }
    break
  }
  if {!$placed} {
    utl::error FLW 935 "No free site for a tap beside spare group $group in the channel row at [expr {double($y) / [$block getDbUnitsPerMicron]}] um"
  }
  lassign [run_of [dict get $occupied $y] $left $right] run_left run_right
  dict set done [list $y $run_left] 1
}
utl::report "Channel taps: $taps taps and $fillers fillers for [dict size $segments] rows of spare groups, $joined rows joined to the filled rows beside the channel"

# The blockage is cut around each new cell, as around the groups, since no fixed cell may lie under it
foreach cut $::channel_cuts {
  lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1} {
      continue
    }
    set density [$blockage getMaxDensity]
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $x1 $y1 $x2 [expr {max($y1, $cut_y1)}]] [list $x1 [expr {min($y2, $cut_y2)}] $x2 $y2] \
                        [list $x1 [expr {max($y1, $cut_y1)}] [expr {max($x1, $cut_x1)}] [expr {min($y2, $cut_y2)}]] \
                        [list [expr {min($x2, $cut_x2)}] [expr {max($y1, $cut_y1)}] $x2 [expr {min($y2, $cut_y2)}]]] {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} {
        [odb::dbBlockage_create $block $px1 $py1 $px2 $py2] setMaxDensity $density
      }
    }
  }
}
utl::report "Channel taps: blockages cut around [llength $::channel_cuts] cells, [llength [$block getBlockages]] blockages"
