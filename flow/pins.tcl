# Pins: feedback stream north, precoder stream south in the spatial mapper's bit order,
# clocks, resets, AXI4-Lite and scan west

source [file join [file dirname [info script]] geometry.tcl]
set geometry [txbf_geometry]
lassign [dict get $geometry hub] hub_x1 hub_x2
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMin]) / $dbu}]
set die_y1 [expr {double([$die yMin]) / $dbu}]
set die_y2 [expr {double([$die yMax]) / $dbu}]
set core [dict get $geometry core]

# Ports whose names match, in bit order
proc ports_like {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  lsort -dictionary $names
}

# Vertical pins on M5 at an even pitch, a whole number of M5 tracks apart
proc place_row {names x1 x2 y} {
  set track 0.048
  set pitch [expr {floor(($x2 - $x1) / [llength $names] / $track) * $track}]
  set x [expr {$x1 + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# South edge: pc_tdata[0] at the west end of the hub to pc_tdata[191], then the control bits
set south [concat [ports_like {pc_tdata\[*\]}] pc_tvalid pc_tlast [ports_like {pc_tuser\[*\]}] pc_tready]
place_row $south $hub_x1 $hub_x2 $die_y1

# North edge: the feedback stream over the hub
set north [concat [ports_like {fb_tdata\[*\]}] fb_tvalid fb_tlast fb_tready]
place_row $north $hub_x1 $hub_x2 $die_y2

# West edge, top down on M4: clocks and resets nearest the strip over the banks, then the
# AXI4-Lite channels, then scan
set west [list core_clk cfg_clk core_rst_n cfg_rst_n]
foreach channel {aw w b ar r} {
  lappend west {*}[ports_like csr_${channel}addr*] {*}[ports_like csr_${channel}data*] \
    {*}[ports_like csr_${channel}strb*] {*}[ports_like csr_${channel}resp*] \
    {*}[ports_like csr_${channel}valid] {*}[ports_like csr_${channel}ready]
}
lappend west csr_irq scan_en {*}[ports_like scan_in*] {*}[ports_like scan_out*]

set track 0.048
set west_y1 [lindex $core 1]
set west_y2 [lindex $core 3]
set pitch [expr {floor(($west_y2 - $west_y1) / [llength $west] / $track) * $track}]
set y [expr {$west_y2 - $pitch / 2}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list $die_x1 $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Every port must have found its edge
set placed [concat $south $north $west]
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && [$term getName] ni $placed} {
    utl::error FLW 901 "Port [$term getName] has no place on the floorplan"
  }
}
