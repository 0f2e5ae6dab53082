# Spare flops on the built tree. Each clock pin joins the leaf net, of core_clk or cfg_clk, whose
# driver stands nearest to it, so that a spare adds one pin and a short wire to a leaf of up to 16.
# A leaf behind a clock gate counts 20 um farther, so that most spares clock freely, and a leaf that
# is late or already has TXBF_SPARE_LEAF_SINKS pins counts 30 um farther. In the second layout of 1.4
# spares in the bank channels joined the leaves of the banks' data gates, the latest of the tree, and
# made them later still (24 pins and 64 ps of slew on one); left out altogether, they went 88 um
# away. The tree builder never sees the spares, since as sinks they raised the skew of core_clk from
# 50 to 70 ps in the first layout of 1.4.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_size [expr {10 * $dbu}]
set gate_penalty [expr {20 * $dbu}]
set load_penalty [expr {30 * $dbu}]
set max_sinks $::env(TXBF_SPARE_LEAF_SINKS)
set late_margin $::env(TXBF_SPARE_LEAF_LATE)
estimate_parasitics -placement

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock port at the root of a leaf, and whether a clock gate lies on the way
proc clock_source {net} {
  set gated 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
      set gated 1
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "" $gated]
    }
    set net [$input getNet]
  }
  return [list [[lindex [$net getBTerms] 0] getName] $gated]
}

proc pin_latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Leaf nets of the registers, by the place of their driver
set leaves [dict create]
set seen [dict create]
set sinks [dict create]
set latency [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [clock_source $net] root gated
  if {$root ni {core_clk cfg_clk}} {
    continue
  }
  dict set sinks [$net getName] [expr {[llength [$net getITerms]] - 1}]
  dict set latency [$net getName] [pin_latency [get_pins [$driver getName]/Y]]
  lassign [$driver getLocation] x y
  dict lappend leaves "[expr {$x / $bin_size}] [expr {$y / $bin_size}]" [list $x $y $net $gated $root]
}

set total 0.0
dict for {name value} $latency {
  set total [expr {$total + $value}]
}
set late_limit [expr {$total / [dict size $latency] + $late_margin}]
set late 0
dict for {name value} $latency {
  incr late [expr {$value > $late_limit}]
}
utl::report [format "Spare clocks: %d leaves, %d of them later than %.1f ps" [dict size $latency] $late $late_limit]

set joined 0
set free 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set bin_x [expr {$x / $bin_size}]
  set bin_y [expr {$y / $bin_size}]
  set best ""
  set best_score ""
  for {set reach 3} {$best eq "" && $reach <= 10} {incr reach 2} {
    for {set i [expr {$bin_x - $reach}]} {$i <= $bin_x + $reach} {incr i} {
      for {set j [expr {$bin_y - $reach}]} {$j <= $bin_y + $reach} {incr j} {
        if {![dict exists $leaves "$i $j"]} {
          continue
        }
        foreach entry [dict get $leaves "$i $j"] {
          lassign $entry leaf_x leaf_y net gated root
          set loaded [expr {[dict get $sinks [$net getName]] >= $max_sinks || [dict get $latency [$net getName]] > $late_limit}]
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          set score [expr {$distance + $gated * $gate_penalty + $loaded * $load_penalty}]
          if {$best_score eq "" || $score < $best_score} {
            set best_score $score
            set best [list $net $distance $gated]
          }
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 933 "No clock leaf near [$inst getName]"
  }
  lassign $best net distance gated
  set clock_pin [$inst findITerm CLK]
  $inst setDoNotTouch 0
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect $net
  $inst setDoNotTouch 1
  dict incr sinks [$net getName]
  set farthest [expr {max($farthest, $distance)}]
  incr free [expr {!$gated}]
  incr joined
}
utl::report [format "Spare flops on the tree: %d, %d of them on leaves without a clock gate, farthest %.1f um from its leaf's driver" \
  $joined $free [expr {double($farthest) / $dbu}]]
