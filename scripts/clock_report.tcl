# Clock trees at one corner: insertion delay and skew of each tree, the SRAM clock pins apart from
# the registers, the skew between the trees at the registers that cross, and clock-pin slew at
# registers, SRAMs and clock gates.
# Fails when a tree is missing or the slew limit is broken.

foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}
set slew_limit $::env(CLOCK_SLEW_LIMIT)
set out [open $::env(CLOCK_REPORT) w]
set failures 0

proc fail {message} {
  global out failures
  puts $out "FAIL $message"
  puts "FAIL $message"
  incr failures
}

# Latency of a clock pin, midway between early and late
proc pin_latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc is_macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  [$inst getMaster] isBlock
}

proc spread {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]
}

# Insertion delay and skew by tree
puts $out [format "%-8s %-10s %7s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]
set latency_of [dict create]
set clock_of [dict create]
set worst_slew 0.0
set worst_slew_pin ""
foreach clock {core_clk cfg_clk} {
  set groups [dict create registers {} macros {}]
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set latency [pin_latency $pin]
    dict set latency_of [get_full_name $pin] $latency
    dict set clock_of [get_full_name $pin] $clock
    set kind [expr {[is_macro_pin $pin] ? "macros" : "registers"}]
    dict lappend groups $kind $latency
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  dict for {kind values} $groups {
    if {![llength $values]} {
      continue
    }
    lassign [spread $values] low mean high
    puts $out [format "%-8s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
  if {![llength [dict get $groups registers]]} {
    fail "$clock has no register sinks"
  } elseif {[lindex [spread [dict get $groups registers]] 2] <= 0.0} {
    fail "$clock has no tree: zero insertion delay"
  }
}

# Registers that cross: each cfg_clk register and the core_clk registers in the fan-in of its D
# pin and in the fan-out of its output, with the capture pin's latency less the launch pin's.
# Scan inputs are left out, since the chains cross only in shift mode.
proc register_clock_pin {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return [get_full_name $other]
    }
  }
  return ""
}

set crossing {}
foreach clock_pin [all_registers -clock cfg_clk -rise_clock cfg_clk -clock_pins] {
  set cell [get_cells -of_objects $clock_pin]
  if {[is_macro_pin $clock_pin]} {
    continue
  }
  set cfg_latency [dict get $latency_of [get_full_name $clock_pin]]
  set data_in [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set data_out [get_pins -of_objects $cell -filter "direction == output"]
  foreach start [get_fanin -to $data_in -startpoints_only] {
    set name [get_full_name $start]
    if {$name ne "" && [dict exists $clock_of $name] && [dict get $clock_of $name] eq "core_clk"} {
      lappend crossing [list core_to_cfg [expr {$cfg_latency - [dict get $latency_of $name]}]]
    }
  }
  foreach end [get_fanout -from $data_out -endpoints_only] {
    if {[get_property $end lib_pin_name] ne "D"} {
      continue
    }
    set name [register_clock_pin $end]
    if {$name ne "" && [dict exists $clock_of $name] && [dict get $clock_of $name] eq "core_clk"} {
      lappend crossing [list cfg_to_core [expr {[dict get $latency_of $name] - $cfg_latency}]]
    }
  }
}

puts $out ""
puts $out [format "%-12s %7s %9s %9s %9s" crossing pairs min_ps mean_ps max_ps]
foreach direction {core_to_cfg cfg_to_core} {
  set values [lmap pair $crossing {
    if {[lindex $pair 0] ne $direction} continue
    lindex $pair 1
  }]
  if {![llength $values]} {
    fail "no $direction register pairs found"
    continue
  }
  lassign [spread $values] low mean high
  puts $out [format "%-12s %7d %9.1f %9.1f %9.1f" $direction [llength $values] $low $mean $high]
}

# Clock-pin slew, at the clock gates' clock pins too
foreach cell [get_cells * -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
}
puts $out ""
puts $out [format "worst clock-pin slew %.1f ps at %s (limit %s ps)" $worst_slew $worst_slew_pin $slew_limit]
if {$worst_slew > $slew_limit} {
  fail "clock-pin slew $worst_slew ps over $slew_limit ps at $worst_slew_pin"
}
close $out
if {$failures} {
  exit 1
}
