# Port buffers next to their pins. The placer leaves a port's buffer near the logic it serves, up to
# 160 um from the pin, and the timing models then start their load axis at the port net's own wire.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The one cell on a port's net, or nothing. Clock nets still reach every register, scan_en has its
# own tree, and tie cells have no timing.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} {
    return ""
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved 0
set port_buffers {}
set before_max 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set inst [port_buffer $bterm]
  if {$inst eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  # The edge that the pin lies on decides which side of the core the buffer goes to
  if {[$pin yMin] <= [$die yMin]} {
    set x [expr {$px - $w / 2}]
    set y [$core yMin]
  } elseif {[$pin yMax] >= [$die yMax]} {
    set x [expr {$px - $w / 2}]
    set y [expr {[$core yMax] - $h}]
  } elseif {[$pin xMin] <= [$die xMin]} {
    set x [$core xMin]
    set y [expr {$py - $h / 2}]
  } else {
    set x [expr {[$core xMax] - $w}]
    set y [expr {$py - $h / 2}]
  }
  set x [expr {max([$core xMin], min($x, [$core xMax] - $w))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $h))}]
  lassign [$inst getLocation] ox oy
  set distance [expr {(abs($ox + $w / 2 - $px) + abs($oy + $h / 2 - $py)) / double($dbu)}]
  set before_max [expr {max($before_max, $distance)}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend port_buffers $inst
  incr moved
}
if {$moved == 0} {
  utl::error FLW 930 "No port buffers found to place at their pins"
}
# Repairs would otherwise size the buffers away, put cells ahead of them on the port's net or move
# them off sagging rails, so once legal they stay where they are
detailed_placement
foreach inst $port_buffers {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
      $net setDoNotTouch 1
    }
  }
}
utl::info FLW 931 [format "Moved %d port buffers to their pins; the farthest stood %.1f um from its pin" \
  $moved $before_max]
