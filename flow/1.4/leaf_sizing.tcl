# Skew trim by the size of the leaf drivers. A leaf whose registers arrive more than
# TXBF_LEAF_SKEW ps after the earliest register gets the next larger buffer, and then a leaf whose
# registers arrive that much before the latest gets the next smaller one, as long as its pins stay
# under the slew aim. In the second layout of 1.4 the core_clk registers spread over 44 ps at TT,
# with about 300 pins of bank data and sequencer leaves at the late end and the operand leaves at
# the early end.
set window $::env(TXBF_LEAF_SKEW)
set slew_aim $::env(TXBF_LEAF_SLEW)

proc pin_latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Leaf drivers of the core_clk registers, with the earliest and latest pin of each
proc leaf_spread {} {
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $driver]]
    set latency [pin_latency $pin]
    set slew [get_property $pin slew_max]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] low high worst
      dict set leaves $name [list [expr {min($low, $latency)}] [expr {max($high, $latency)}] [expr {max($worst, $slew)}]]
    } else {
      dict set leaves $name [list $latency $latency $slew]
    }
  }
  return $leaves
}

proc register_range {leaves} {
  set low 1e9
  set high -1e9
  dict for {name spread} $leaves {
    set low [expr {min($low, [lindex $spread 0])}]
    set high [expr {max($high, [lindex $spread 1])}]
  }
  list $low $high
}

proc resize {name step} {
  set sizes $::env(CTS_BUF_LIST)
  set inst [[ord::get_db_block] findInst $name]
  set index [lsearch -exact $sizes [[$inst getMaster] getName]]
  set next [expr {$index + $step}]
  if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $next]]
  return 1
}

estimate_parasitics -placement
set leaves [leaf_spread]
lassign [register_range $leaves] low high
utl::report [format "Leaf sizing: core_clk registers from %.1f to %.1f ps" $low $high]

# Late leaves up
set larger 0
dict for {name spread} $leaves {
  if {[lindex $spread 1] > $low + $window} {
    incr larger [resize $name 1]
  }
}
estimate_parasitics -placement
set leaves [leaf_spread]
lassign [register_range $leaves] low high
utl::report [format "Leaf sizing: %d leaves larger, registers from %.1f to %.1f ps" $larger $low $high]

# Early leaves down, undone where a pin then passes the latest register or the slew aim
set smaller {}
dict for {name spread} $leaves {
  if {[lindex $spread 0] < $high - $window && [resize $name -1]} {
    lappend smaller $name
  }
}
estimate_parasitics -placement
set leaves [leaf_spread]
set undone 0
foreach name $smaller {
  lassign [dict get $leaves $name] leaf_low leaf_high leaf_slew
  if {$leaf_high > $high || $leaf_slew > $slew_aim} {
    resize $name 1
    incr undone
  }
}
estimate_parasitics -placement
set leaves [leaf_spread]
lassign [register_range $leaves] low high
utl::report [format "Leaf sizing: %d leaves smaller, %d of them undone, registers from %.1f to %.1f ps" \
  [llength $smaller] $undone $low $high]
