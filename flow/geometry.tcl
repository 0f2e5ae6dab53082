# Floorplan geometry shared by the pin and macro steps (microns)

# From west to east: the CSR, reset and scan strip, two bank pairs, the hub, two bank pairs.
# Each pair faces its pin edges across a shared channel, and neighbouring pairs abut back to back.
proc txbf_geometry {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x1 [expr {double([$core xMin]) / $dbu}]
  set core_y1 [expr {double([$core yMin]) / $dbu}]
  set core_x2 [expr {double([$core xMax]) / $dbu}]
  set core_y2 [expr {double([$core yMax]) / $dbu}]

  set bank_width 0.0
  set bank_height 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set bank_width [expr {double([$master getWidth]) / $dbu}]
      set bank_height [expr {double([$master getHeight]) / $dbu}]
      break
    }
  }

  set west_strip 12.0
  set channel 14.0
  set pair_width [expr {2 * $bank_width + $channel}]
  set hub_x1 [expr {$core_x1 + $west_strip + 2 * $pair_width}]
  set hub_x2 [expr {$core_x2 - 2 * $pair_width}]

  dict create core [list $core_x1 $core_y1 $core_x2 $core_y2] \
    bank_width $bank_width bank_height $bank_height \
    west_strip $west_strip channel $channel pair_width $pair_width \
    hub [list $hub_x1 $hub_x2]
}
