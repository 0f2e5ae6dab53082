# Spare cell groups and the revision tie cells' partners, put in after global placement. The group
# centres come from scripts/spare_places.py on the placed cells; every spare is dont_touch, its
# inputs are tied low and its output is left open.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Placed cells, bank keep-outs and channel blockages for the place finder
set dump_dir $::env(RESULTS_DIR)
set cells_file [file join $dump_dir spare_cells.tsv]
set keepout_file [file join $dump_dir spare_keepouts.tsv]
set groups_file [file join $dump_dir spare_groups.tsv]

set channel [open $cells_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} {
    continue
  }
  set box [$inst getBBox]
  puts $channel [join [list [$inst getName] [$master getName] [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]]] "\t"]
}
close $channel

set halo $::env(TXBF_BANK_HALO)
set channel [open $keepout_file w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $channel [format "%.3f %.3f %.3f %.3f" [expr {[um [$box xMin]] - $halo}] \
      [expr {[um [$box yMin]] - $halo}] [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
  }
}
close $channel

set blockage_file [file join $dump_dir spare_blockages.tsv]
set channel [open $blockage_file w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $channel [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $channel

set core [$block getCoreArea]
exec python3 [file join $::env(TXBF_ROOT) scripts spare_places.py] \
  --cells $cells_file --macros $keepout_file --blockages $blockage_file \
  --core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] \
  --sites [file join $::env(TXBF_ROOT) flow slice_sites.tsv] \
  --cover $::env(TXBF_SPARE_COVER) --control-cover $::env(TXBF_SPARE_CONTROL_COVER) \
  --control-units {*}$::env(TXBF_SPARE_CONTROL_UNITS) --pitch $::env(TXBF_SPARE_PITCH) \
  --clearance $::env(TXBF_SPARE_CLEARANCE) --max-density $::env(TXBF_SPARE_MAX_DENSITY) \
  --out $groups_file >@ stdout

# One group: its cells in three rows around the centre, ties first
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set tie_master [$db findMaster $::env(TXBF_SPARE_TIE)]
set clock_net [[$block findBTerm $::env(TXBF_SPARE_CLOCK)] getNet]
set contents {}
foreach {name count} $::env(TXBF_SPARE_GROUP) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "No spare master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend contents $master
  }
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# In a channel blockage the detailed placer puts no cell, and the strips beside it are full, so a
# group there is placed here on legal sites of three rows and fixed, and the blockage is cut around
# those rows afterwards. Eighteen small cells take a fraction of a percent of the channel's tracks.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  utl::error FLW 932 "No row at ($x, $y)"
}

proc place_row_on_sites {names x y box} {
  set block [ord::get_db_block]
  set width 0
  foreach name $names {
    incr width [[[$block findInst $name] getMaster] getWidth]
  }
  set row [row_at $x $y]
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set start [expr {min(max($x - $width / 2.0, [$box xMin]), [$box xMax] - $width)}]
  set start [expr {[$row_box xMin] + int(ceil(($start - [$row_box xMin]) / $site_width)) * $site_width}]
  foreach name $names {
    set inst [$block findInst $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $start [$row_box yMin]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr start [[$inst getMaster] getWidth]
  }
  return [list [lindex [[$block findInst [lindex $names 0]] getLocation] 0] [$row_box yMin] $start [$row_box yMax]]
}

proc cut_extent {boxes} {
  set x1 [lindex $boxes 0]
  set y1 [lindex $boxes 1]
  set x2 [lindex $boxes 2]
  set y2 [lindex $boxes 3]
  foreach {left bottom right top} $boxes {
    set x1 [expr {min($x1, $left)}]
    set y1 [expr {min($y1, $bottom)}]
    set x2 [expr {max($x2, $right)}]
    set y2 [expr {max($y2, $top)}]
  }
  return [list $x1 $y1 $x2 $y2]
}

proc blockage_at {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return $blockage
    }
  }
  return ""
}

set groups 0
set in_channels 0
set cuts [dict create]
set spares 0
foreach line [split [string trim [read [set channel [open $groups_file]]]] "\n"] {
  if {[string match #* $line]} {
    continue
  }
  lassign $line centre_x centre_y
  set prefix [format "spare_%03d" $groups]
  set x0 [expr {$centre_x * $dbu}]
  set y0 [expr {$centre_y * $dbu}]
  set members {}
  foreach master $contents {
    set kind [regsub {_ASAP7_75t_.*$} [$master getName] {}]
    set count [llength [lsearch -all $members ${prefix}_${kind}_*]]
    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$count]
    lappend members [$inst getName]
    incr spares
  }

  # Inputs tied low, a tie cell for every TXBF_SPARE_TIE_LOADS of them; clock pins on the clock
  set ties {}
  set loads 0
  set tie_net NULL
  foreach name $members {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      # The flops' clock pins stay on the clock port until the tree is built, then join a leaf
      # (pre_cts.tcl, spare_clocks.tcl)
      if {[$mterm getName] eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      if {$tie_net eq "NULL" || $loads == $::env(TXBF_SPARE_TIE_LOADS)} {
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_[llength $ties]]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_[llength $ties]_lo]
        [$tie findITerm L] connect $tie_net
        lappend ties [$tie getName]
        set loads 0
        incr spares
      }
      $iterm connect $tie_net
      incr loads
    }
  }

  foreach tie $ties {
    [[[$block findInst $tie] findITerm L] getNet] setDoNotTouch 1
  }

  # Three rows of about equal width, centred on the group's place
  set ordered [concat $ties $members]
  set total 0
  foreach name $ordered {
    incr total [[[$block findInst $name] getMaster] getWidth]
  }
  set row_width [expr {$total / 3.0}]
  set rows {}
  set current {}
  set used 0
  foreach name $ordered {
    if {$used >= $row_width} {
      lappend rows $current
      set current {}
      set used 0
    }
    lappend current $name
    incr used [[[$block findInst $name] getMaster] getWidth]
  }
  lappend rows $current

  set blockage [blockage_at $x0 $y0]
  set cut_box {}
  set row -1
  foreach row_members $rows {
    set y [expr {$y0 + $row * $row_height}]
    incr row
    if {$blockage eq ""} {
      set x [expr {$x0 - $row_width / 2.0}]
      foreach name $row_members {
        set inst [$block findInst $name]
        place_near $inst $x $y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
      }
    } else {
      lappend cut_box {*}[place_row_on_sites $row_members $x0 $y [$blockage getBBox]]
    }
  }
  if {$blockage ne ""} {
    dict lappend cuts [$blockage getId] [cut_extent $cut_box]
    incr in_channels
  }
  incr groups
}
close $channel

# Channel blockages cut around the box of their groups, keeping their density limit: each box that a
# piece overlaps splits it into the pieces below, above, left and right of the box
set blockages_by_id [dict create]
foreach blockage [$block getBlockages] {
  dict set blockages_by_id [$blockage getId] $blockage
}
dict for {id boxes} $cuts {
  set blockage [dict get $blockages_by_id $id]
  set box [$blockage getBBox]
  set density [$blockage getMaxDensity]
  set pieces [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  odb::dbBlockage_destroy $blockage
  foreach cut $boxes {
    lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
    set kept {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1} {
        lappend kept $piece
        continue
      }
      lappend kept [list $x1 $y1 $x2 [expr {max($y1, $cut_y1)}]] [list $x1 [expr {min($y2, $cut_y2)}] $x2 $y2] \
        [list $x1 [expr {max($y1, $cut_y1)}] [expr {max($x1, $cut_x1)}] [expr {min($y2, $cut_y2)}]] \
        [list [expr {min($x2, $cut_x2)}] [expr {max($y1, $cut_y1)}] $x2 [expr {min($y2, $cut_y2)}]]
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setMaxDensity $density
    }
  }
}

# Revision bits: the tie cell of the other value beside each one
set pairs 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_csr\.u_revision\.g_bit\\?\[(\d+)\\?\]\.g_(high|low)\.u_tie$} $name -> bit value]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$value eq "high"} {
    set other [string map {TIEHI TIELO} $master]
    set suffix lo
  } else {
    set other [string map {TIELO TIEHI} $master]
    set suffix hi
  }
  set partner [odb::dbInst_create $block [$db findMaster $other] spare_revision_${bit}_$suffix]
  lassign [$inst getLocation] x y
  place_near $partner [expr {$x + [[$inst getMaster] getWidth]}] $y

  # The tie, its net and the read-mux gates that it feeds keep their cells through repair
  $inst setDoNotTouch 1
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  $net setDoNotTouch 1
  incr pairs
}
if {$pairs != 8} {
  utl::error FLW 931 "Found $pairs revision tie cells, not 8"
}
utl::report "Spares: $groups groups ($in_channels in channel blockages), $spares cells, $pairs revision partners"
