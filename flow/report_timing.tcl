# Setup timing of a placed stage at the slow corner in functional mode

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay max -group_path_count 5 -to [all_outputs] >> $report
report_checks -path_delay max -group_path_count 5 -from [all_inputs] >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
