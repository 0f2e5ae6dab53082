# Setup timing of a stage at the slow corner in functional mode, on placement parasitics or, for a
# routed stage with TIMING_EXTRACT set, on extracted ones

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
# Behind a tree the port budgets count from the clock arrival at the registers
if {[info exists ::env(TIMING_EXTRACT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(TIMING_EXTRACT)]} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay max -group_path_count 5 -to [all_outputs] >> $report
report_checks -path_delay max -group_path_count 5 -from [all_inputs] >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Worst path of each class of the datapath and control
set classes [list \
  "lane multiplier" [list -to [get_cells {g_lane*u_lane.pipe_m*}]] \
  "coefficient broadcast" [list -from [get_cells {u_coef.*}] -to [get_cells {g_lane*}]] \
  "stack read" [list -from [get_cells {u_stack.g_bank*u_ram}]] \
  "CSR" [list -to [get_cells {u_csr.*}]]]
foreach {name selection} $classes {
  puts "class $name"
  report_checks -path_delay max {*}$selection -format end -digits 1
  report_checks -path_delay max {*}$selection -format full_clock_expanded -digits 1 >> $report
}
