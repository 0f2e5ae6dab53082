# Spare flops on the built tree: each clock pin joins the leaf net of the nearest core_clk register,
# so that the tree builder never sees the spares and a spare adds one pin to a leaf. A leaf behind a
# clock gate clocks the spare only when that gate is open; the spare map lists each spare's leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {10 * $dbu}]
set clock_name $::env(TXBF_SPARE_CLOCK)

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend leaves "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [list $x $y $inst]
}

set joined 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set bin_x [expr {$x / $bin_size}]
  set bin_y [expr {$y / $bin_size}]
  set best ""
  for {set reach 1} {$best eq "" && $reach <= 8} {incr reach} {
    set best_distance ""
    for {set i [expr {$bin_x - $reach}]} {$i <= $bin_x + $reach} {incr i} {
      for {set j [expr {$bin_y - $reach}]} {$j <= $bin_y + $reach} {incr j} {
        if {![dict exists $leaves "$i $j"]} {
          continue
        }
        foreach entry [dict get $leaves "$i $j"] {
          lassign $entry other_x other_y other
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$best_distance ne "" && $distance >= $best_distance} {
            continue
          }
          set clocks [get_clocks -quiet -of_objects [get_pins [$other getName]/CLK]]
          if {[lsearch -exact [get_property $clocks full_name] $clock_name] < 0} {
            continue
          }
          set best_distance $distance
          set best $other
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "No $clock_name register near [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  set farthest [expr {max($farthest, $best_distance)}]
  incr joined
}
utl::report [format "Spare flops on the tree: %d, farthest from their leaf's register %.1f um" \
  $joined [expr {double($farthest) / $dbu}]]
