# Stack banks in facing pairs, flush with the core's south edge

source [file join [file dirname [info script]] geometry.tcl]
set geometry [txbf_geometry]
lassign [dict get $geometry core] core_x1 core_y1 core_x2 core_y2
set bank_width [dict get $geometry bank_width]
set bank_height [dict get $geometry bank_height]
set pair_width [dict get $geometry pair_width]
set channel [dict get $geometry channel]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Banks by their index in the stack
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 8} {
  utl::error FLW 902 "Expected eight stack banks, found [dict size $banks]"
}

# Pairs (B0, B1) and (B2, B3) west of the hub, (B4, B5) and (B6, B7) east of it. The west bank
# of each pair is mirrored so that both pin edges face the pair's channel.
set pair_x [list \
  [expr {$core_x1 + [dict get $geometry west_strip]}] \
  [expr {$core_x1 + [dict get $geometry west_strip] + $pair_width}] \
  [expr {$core_x2 - 2 * $pair_width}] \
  [expr {$core_x2 - $pair_width}]]

dict for {index inst} $banks {
  set pair [expr {$index / 2}]
  set x [lindex $pair_x $pair]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
    set x [expr {$x + $bank_width + $channel}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_y1] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Channel blockages: the channels hold the banks' own registers and read bus leg, and are kept
# half empty so that the pin escapes of both banks can route. They stop short of the end caps
# and of the bank registers beside the pins, which the placement check would else count as
# blocked.
set inset [expr {$::env(TXBF_BANK_HALO) + 2.0}]
foreach x $pair_x {
  set x1 [expr {round(($x + $bank_width + $inset) * $dbu)}]
  set x2 [expr {round(($x + $bank_width + $channel - $inset) * $dbu)}]
  set y1 [expr {round($core_y1 * $dbu)}]
  set y2 [expr {round(($core_y1 + $bank_height) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setMaxDensity 50
}
