# Overflowed gcell edges of a global route by layer, and the bank boxes, from the layout tool's database

read_db $::env(GRT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set out [open $::env(GCELL_USAGE) w]
puts $out "object\tx1\ty1\tx2\ty2\tcapacity\tusage"

# The grid holds the router's adjusted capacity and its usage after the last incremental route
foreach layer [[$block getTech] getLayers] {
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  for {set i 0} {$i < [llength $xs]} {incr i} {
    set x1 [lindex $xs $i]
    set x2 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
    for {set j 0} {$j < [llength $ys]} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      if {$usage <= $capacity} continue
      set y1 [lindex $ys $j]
      set y2 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
      puts $out [join [list [$layer getName] {*}[lmap v [list $x1 $y1 $x2 $y2] {format %.3f [expr {double($v) / $dbu}]}] \
        [expr {int($capacity)}] [expr {int($usage)}]] \t]
    }
  }
}

# Banks and the die
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [join [list [string map {\\ {}} [$inst getName]] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    {format %.3f [expr {double($v) / $dbu}]}] 0 0] \t]
}
puts $out [join [list die {*}[lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {format %.3f [expr {double($v) / $dbu}]}] 0 0] \t]
close $out
