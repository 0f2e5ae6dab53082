# Setup at one corner after the cells on one class's failing paths are swapped to SLVT, class by
# class, on the database in memory (nothing is written back)

foreach lib $::env(SPEED_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEED_ODB)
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

# Logic cells and their SLVT share before the swap
set block [ord::get_db_block]
set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr logic
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}

set out [open $::env(SPEED_DIR)/swap.tsv w]
puts $out [join [list cells $logic $slvt] \t]

proc failing {out label} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 0] {
    puts $out [join [list slack $label [format %.2f [expr {[$path_end slack] * 1e12}]] \
      [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]] \
      [get_name [$path_end startpoint_clock]] [get_name [$path_end target_clk]]] \t]
  }
}

set list [open $::env(SPEED_SWAP_LIST)]
while {[gets $list line] >= 0} {
  lassign [split $line \t] label names
  set swapped {}
  foreach name [split $names ,] {
    set inst [get_cells $name]
    set cell [get_name [get_lib_cells -of_objects $inst]]
    if {![regsub {_(R|L)$} $cell _SL target]} {
      continue
    }
    if {![llength [get_lib_cells -quiet */$target]]} {
      puts $out [join [list missing $label $name $cell] \t]
      continue
    }
    replace_cell $inst $target
    lappend swapped [list $inst $cell]
    puts $out [join [list swap $label $name $cell $target] \t]
  }
  failing $out $label
  foreach pair $swapped {
    replace_cell {*}$pair
  }
  puts "$label: [llength $swapped] cells swapped and restored"
}
close $list
failing $out restored
close $out
