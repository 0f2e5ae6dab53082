# Bank input registers in their channel: each flop that drives an SRAM input pin, directly or
# through the inverter after its QN, is fixed beside that pin in the row nearest to it, so that
# the write data and address reach the bank on a few microns of M4

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set gap [expr {round(($::env(TXBF_BANK_HALO) + 0.2) * $dbu)}]

# Rows by their y, for the nearest row and its orientation
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set rows $y [list [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set fixed 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set box [$bank getBBox]
  set mirrored [expr {[$bank getOrient] eq "MY"}]
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set driver [driver_inst $net]
    if {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      set driver [driver_inst [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set index [expr {max(0, min([llength $row_ys] - 1, round(double($pin_y - [lindex $row_ys 0]) / $row_height)))}]
    set y [lindex $row_ys $index]
    lassign [dict get $rows $y] orient site
    set width [[$driver getMaster] getWidth]
    if {$mirrored} {
      set x [expr {[$box xMax] + $gap}]
    } else {
      set x [expr {[$box xMin] - $gap - $width}]
    }
    set x [expr {$core_x + (($x - $core_x) / $site) * $site}]
    $driver setOrient $orient
    $driver setLocation $x $y
    $driver setPlacementStatus FIRM
    incr fixed
  }
}
utl::report "Bank registers: $fixed flops fixed beside their SRAM pins"
