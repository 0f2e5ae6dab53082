# Timing ECO on the routed block: setup and hold at SS, TT and FF on extracted parasitics, with the
# changes placed, routed and filled again. Sign-off reads the database that this step writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

proc report_corners {} {
  foreach corner {slow typ fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
  }
}

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners

# Fillers would leave the repair no room, so they come out first and go back once it is routed
remove_fillers
source $::env(ECO_REPAIR_TCL)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_corners
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC)
