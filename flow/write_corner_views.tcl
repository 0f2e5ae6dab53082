# Parasitics and timing model of the block at one corner

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)/$::env(VIEWS_TOP)_$corner
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl

# Parasitics
if {$::env(VIEWS_PARASITICS) eq "extract"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
} else {
  puts "views: $corner parasitics are the placement estimate, not an extraction; these views are not for hand-off"
  estimate_parasitics -placement -spef_file $out.spef
}
read_spef $out.spef

# Constraints, after the parasitics because the port delays behind a tree are set from the
# registers' clock arrivals, as sign-off reads them
set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Timing model
write_timing_model -library_name $::env(VIEWS_TOP)_$corner -cell_name $::env(VIEWS_TOP) $out.lib

# Mean register clock arrival of each clock at this corner, for the check of the port budgets
set arrivals [open $out.clocks.tsv w]
puts $arrivals "# clock\tmean clock arrival (ps)"
foreach clock [all_clocks] {
  puts $arrivals "[get_name $clock]\t[format %.3f [mean_clock_arrival [get_name $clock]]]"
}
close $arrivals

report_checks -path_delay max -to [all_outputs] -format end -group_path_count 3
report_checks -path_delay min -to [all_outputs] -format end -group_path_count 3
