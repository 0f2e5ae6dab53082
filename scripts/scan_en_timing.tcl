# Setup and hold from scan_en in one mode and corner, by kind of endpoint, on given parasitics. Every
# SE pin of a scan flop, test pin of a clock gate and ce or we pin of a bank must be an endpoint, with
# no negative slack; the script stops with an error otherwise.
foreach lib $::env(SCAN_EN_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_EN_SPEF)

# Pins that scan_en must reach
proc pin_kind {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match SDFH* $cell] && $name eq "SE"} {
    return "scan flop SE"
  } elseif {[string match ICG* $cell] && $name eq "SE"} {
    return "clock gate SE"
  } elseif {[string match fakeram* $cell] && $name in {ce_in we_in}} {
    return "bank $name"
  }
  return ""
}

set expected [dict create]
foreach pin [get_pins -hierarchical */SE] {
  set kind [pin_kind $pin]
  if {$kind ne ""} {
    dict set expected [get_full_name $pin] $kind
  }
}
foreach pin [concat [get_pins -hierarchical */ce_in] [get_pins -hierarchical */we_in]] {
  dict set expected [get_full_name $pin] [pin_kind $pin]
}
if {[dict size $expected] == 0} {
  error "scan_en_timing: no SE, ce_in or we_in pin in the design"
}

# Worst slack of each kind, from the worst path to each endpoint
set report [open $::env(SCAN_EN_REPORT) w]
puts $report [format "%-18s %9s %9s %12s" kind pins reached worst_ps]
set failed 0
foreach side {max min} {
  set reached [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![dict exists $expected $pin]} {
      continue
    }
    set kind [dict get $expected $pin]
    set slack [get_property $path slack]
    dict set reached $pin 1
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  puts $report [expr {$side eq "max" ? "setup" : "hold"}]
  foreach kind [lsort -unique [dict values $expected]] {
    set pins [llength [dict keys [dict filter $expected value $kind]]]
    set count 0
    dict for {pin pin_kind} $expected {
      if {$pin_kind eq $kind && [dict exists $reached $pin]} {
        incr count
      }
    }
    set slack [expr {[dict exists $worst $kind] ? [format %.1f [dict get $worst $kind]] : "none"}]
    puts $report [format "  %-16s %9d %9d %12s" $kind $pins $count $slack]
    if {$count != $pins || $slack eq "none" || $slack < 0} {
      set failed 1
    }
  }
}
close $report
if {$failed} {
  error "scan_en_timing: a pin not reached from scan_en, or a negative slack (see $::env(SCAN_EN_REPORT))"
}
