# Endpoint slack and worst-path make-up of a routed database at one corner and mode, on a SPEF file

foreach lib $::env(SPEED_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEED_ODB)

# The SDC places its port delays on the mean clock arrival, which needs the parasitics before it is
# read, as in sign-off.
read_spef $::env(SPEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ps 1e12

# Pin location in um
proc pin_xy {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / $::micron}] [expr {$y / $::micron}]
}

# Triangular array region, from its flops, which sit at their slice sites
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_tri.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / $micron}]
    lappend ys [expr {double($y) / $micron}]
  }
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set region [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
set cuts $::env(SPEED_CUTS)
puts "triangular array region [format {%.1f %.1f %.1f %.1f} {*}$region], cuts $cuts"

set tag $::env(SPEED_MODE)_$::env(SPEED_CORNER)
set endpoints [open $::env(SPEED_DIR)/endpoints_$tag.tsv w]
set paths [open $::env(SPEED_DIR)/paths_$tag.tsv w]
puts $paths "# region\t[join $region \t]"

proc clock_name {clock} {
  expr {$clock eq "NULL" ? "-" : [get_name $clock]}
}

# Path make-up: levels, cell and net delay, clock skew, distance and the hops that cross a cut
# inside the array's region
proc path_detail {path_end} {
  lassign $::region x_low y_low x_high y_high
  set points [$path_end points]
  set cell 0.0
  set net 0.0
  set levels 0
  set hops 0.0
  set crossings {}
  set cells {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    if {$previous ne ""} {
      set step [expr {[$point arrival] - [$previous arrival]}]
      set previous_pin [$previous pin]
      set same [expr {![$pin is_top_level_port] && ![$previous_pin is_top_level_port]
                      && [$pin instance] eq [$previous_pin instance]}]
      if {$same} {
        set cell [expr {$cell + $step}]
        incr levels
        lappend cells [get_full_name [$pin instance]]
      } else {
        set net [expr {$net + $step}]
        lassign [pin_xy $previous_pin] x1 y1
        lassign [pin_xy $pin] x2 y2
        set hops [expr {$hops + abs($x2 - $x1) + abs($y2 - $y1)}]
        foreach cut $::cuts {
          if {min($x1, $x2) < $cut && $cut < max($x1, $x2) && $cut >= $x_low && $cut <= $x_high} {
            set y [expr {$y1 + ($y2 - $y1) * ($cut - $x1) / ($x2 - $x1)}]
            if {$y >= $y_low && $y <= $y_high} {
              lappend crossings $cut
            }
          }
        }
      }
    }
    set previous $point
  }
  # Points start at the launch register's output, so its clock-to-output delay comes from the clock
  # arrival at its clock pin. Skew is capture less launch latency with the pessimism given back
  # (positive helps setup and hurts hold).
  set first [[lindex $points 0] pin]
  set last [[lindex $points end] pin]
  set skew -
  set side [$path_end min_max]
  if {![$first is_top_level_port]} {
    lappend cells [get_full_name [$first instance]]
    foreach pin [get_pins -of_objects [$first instance]] {
      if {[get_property $pin is_register_clock]} {
        set launch [expr {[get_property $pin arrival_${side}_rise] * 1e-12}]
      }
    }
    # The launch edge is a whole number of launch periods after time zero
    set period [[$path_end startpoint_clock] period]
    set cell [expr {$cell + fmod([[lindex $points 0] arrival] - $launch, $period)}]
    set credit [expr {abs([$path_end check_crpr])}]
    if {$side eq "min"} {
      set credit [expr {-$credit}]
    }
    set skew [expr {[$path_end target_clk_delay] - $launch + $credit}]
    set skew [format %.1f [expr {$skew * $::ps}]]
  }
  lassign [pin_xy $first] start_x start_y
  lassign [pin_xy $last] end_x end_y
  list $levels [format %.1f [expr {$cell * $::ps}]] [format %.1f [expr {$net * $::ps}]] \
    $skew [format %.1f $start_x] [format %.1f $start_y] \
    [format %.1f $end_x] [format %.1f $end_y] \
    [format %.1f [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]] [format %.1f $hops] \
    [expr {[llength $crossings] ? [join [lsort -unique $crossings] ,] : "-"}] [join [lsort -unique $cells] ,]
}

# Every endpoint's worst path, and the make-up of those that fail or come within the margin of
# the worst (setup, below the margin at most) or fail (hold)
foreach side {max min} {
  set worst [expr {[sta::worst_slack_cmd $side] * $ps}]
  set bar 0.0
  if {$side eq "max"} {
    set bar [expr {min($::env(SPEED_NEAR), max(0.0, $worst + $::env(SPEED_NEAR)))}]
  }
  puts "$tag $side worst [format %.1f $worst] ps, detail below [format %.1f $bar] ps"
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    set slack [expr {[$path_end slack] * $ps}]
    set fields [list $side [format %.2f $slack] [get_full_name [$path_end pin]] \
      [get_full_name [$path_end startpoint]] [clock_name [$path_end startpoint_clock]] \
      [clock_name [$path_end target_clk]]]
    puts $endpoints [join $fields \t]
    if {$slack < $bar} {
      puts $paths [join [concat $fields [path_detail $path_end]] \t]
    }
  }
}
close $endpoints
close $paths
