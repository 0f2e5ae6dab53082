# Outline from the synthesized area: standard cells with their scan twins plus the SRAMs, at the
# starting utilization and a 4:1 aspect. Once frozen, TXBF_CORE_SIZE gives the core instead.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Areas
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
    set twin [$db findMaster SDFHx${size}_$flavor]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# Row and site grid. The margin is a multiple of both the row height and the M4 track pitch, so
# that SRAMs flush with the core's south edge have their M4 pins on track.
set site_width 0.054
set row_height 0.270
set margin 2.16

if {[info exists ::env(TXBF_CORE_SIZE)] && $::env(TXBF_CORE_SIZE) ne ""} {
  lassign $::env(TXBF_CORE_SIZE) core_width core_height
} else {
  set core_target [expr {($cell_area + $scan_area + $macro_area) / $::env(TXBF_UTILIZATION)}]
  set rows [expr {int(ceil(sqrt($core_target / $::env(TXBF_ASPECT)) / $row_height))}]
  set core_height [expr {$rows * $row_height}]
  set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
  set core_width [expr {$sites * $site_width}]
}

set core_x2 [expr {$margin + $core_width}]
set core_y2 [expr {$margin + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x2 $core_y2]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]]

set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Outline: cells %.1f um2 (%d flops, scan adds %.1f), SRAMs %.1f um2" \
  $cell_area $flops $scan_area $macro_area]
utl::report [format "Outline: core %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height [expr {100.0 * $utilization}]]
