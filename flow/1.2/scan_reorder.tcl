# Scan chains ordered again once the clock tree is built. Each chain keeps its flops, its ends and
# its lockup latch, so the chains stay balanced. Within each stretch between those fixed points the
# flops are walked nearest first. A hop to another clock leaf, and more so one into a flop that is
# clocked later than the one before it, is avoided where a near flop allows, since only such hops
# need hold delay: the derates of the hold check act below the leaves' common point.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The scan source of a pin: a flop's QN, a lockup latch's Q or a scan input buffer, through any
# buffers and inverters that repair put on the way. Those cells are collected, since the new order
# skips them. The chains may then change polarity at a hop, which the shift simulation traces.
set passed_buffers {}
proc scan_source {iterm} {
  global passed_buffers
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      utl::error FLW 920 "Scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {([string match BUF* $master] || [string match HB* $master] || [string match INV* $master])
        && ![string match scan_in_buffer_* [$inst getName]]} {
      lappend passed_buffers $inst
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match SDFH* $master] && ![string match DLL* $master] && ![string match BUF* $master]} {
      utl::error FLW 921 "Scan path through [$inst getName] ($master)"
    }
    return [$inst getName]
  }
}

# Successor of every scan element
set next [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set pin [$inst findITerm SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set pin [$inst findITerm D]
  } elseif {[string match scan_out_buffer_* [$inst getName]]} {
    set pin [$inst findITerm A]
  } else {
    continue
  }
  set source [scan_source $pin]
  if {[dict exists $next $source]} {
    utl::error FLW 922 "Scan element $source drives two scan inputs"
  }
  dict set next $source [$inst getName]
}

# Repair may have put its own buffers, hold buffers among them, in place of a scan output buffer
proc reaches_port {net port} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master]
                                        || [string match INV* $master])} {
          lappend ahead [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $ahead
  }
  return 0
}

proc clock_latency {name} {
  set pin [get_pins $name/CLK]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Stretches of flops between the fixed points, with place and clock latency
set table_file [file join $::env(RESULTS_DIR) scan_order_in.txt]
set order_file [file join $::env(RESULTS_DIR) scan_order_out.txt]
set table [open $table_file w]
set flops 0
for {set chain 0} {$chain < 8} {incr chain} {
  set element [dict get $next scan_in_buffer_$chain]
  set stretch {}
  set segment 0
  while {1} {
    set is_flop [string match SDFH* [[[$block findInst $element] getMaster] getName]]
    if {$is_flop} {
      lappend stretch $element
    }
    if {!$is_flop || ![dict exists $next $element]} {
      set last [expr {[llength $stretch] - 1}]
      for {set index 0} {$index <= $last} {incr index} {
        set name [lindex $stretch $index]
        lassign [[$block findInst $name] getLocation] x y
        set role [expr {$index == 0 ? "first" : ($index == $last ? "last" : "middle")}]
        set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
        puts $table [format "%d.%d %s %.3f %.3f %.2f %s %s" $chain $segment $name \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [clock_latency $name] $role $leaf]
        incr flops
      }
      set stretch {}
      incr segment
      if {[string match scan_out_buffer_* $element]} {
        break
      }
    }
    if {![dict exists $next $element]} {
      if {$is_flop && [reaches_port [[[$block findInst $element] findITerm QN] getNet] "scan_out\[$chain\]"]} {
        break
      }
      utl::error FLW 923 "Scan chain $chain ends at $element"
    }
    set element [dict get $next $element]
  }
}
close $table

exec python3 [file join $::env(TXBF_ROOT) scripts scan_order.py] $table_file $order_file \
  --penalty $::env(TXBF_SCAN_ORDER_PENALTY) --leaf-penalty $::env(TXBF_SCAN_LEAF_PENALTY)

# Stitch in the new order: each flop's SI takes the QN net of the flop before it
set previous ""
set previous_segment ""
set stitched 0
foreach line [split [string trim [read [set channel [open $order_file]]]] "\n"] {
  lassign $line segment name
  set inst [$block findInst $name]
  if {$segment eq $previous_segment} {
    set source [[[$block findInst $previous] findITerm QN] getNet]
    set si [$inst findITerm SI]
    if {[$si getNet] ne $source} {
      $si disconnect
      $si connect $source
      incr stitched
    }
  }
  set previous $name
  set previous_segment $segment
}
close $channel

# Buffers and inverters that fed only scan inputs drive nothing now
set removed 0
set buffers [lsort -unique $passed_buffers]
while {[llength $buffers]} {
  set kept {}
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    } else {
      lappend kept $buffer
    }
  }
  if {[llength $kept] == [llength $buffers]} {
    break
  }
  set buffers $kept
}
utl::report "Scan order: $flops flops, $stitched scan inputs moved, $removed scan buffers removed"
