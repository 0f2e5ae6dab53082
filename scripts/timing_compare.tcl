# Slack of every endpoint, setup at the slow corner and hold at the fast one, on the flow's own
# extraction or on a SPEF file, for the comparison with sign-off's figures (timing_compare.py)

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(COMPARE_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(COMPARE_ODB)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
if {$::env(COMPARE_SPEF_slow) eq ""} {
  source $::env(COMPARE_RC)
  extract_parasitics -for_timing -ext_model_file $::env(COMPARE_RULES)
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(COMPARE_SPEF_$corner)
  }
}

set out [open $::env(COMPARE_REPORT) w]
foreach {side corner} {max slow min fast} {
  set path_ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    puts $out [join [list $side $corner [format %.3f [expr {[$path_end slack] * 1e12}]] \
      [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]] \t]
  }
}
close $out
