# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the SDC is read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(TXBF_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The cfg_clk tree has 141 sinks against about 24,500 on core_clk, so its registers are clocked
# some 190 ps earlier. Paths from cfg_clk to core_clk then need hold delay, which costs the same
# paths their setup margin, and paths the other way lose that time from setup. Buffers at the
# cfg_clk root bring its registers to the mean arrival of the core_clk registers.
set cfg_root [[[ord::get_db_block] findBTerm cfg_clk] getNet]
for {set added 0} {$added < 24} {incr added} {
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival cfg_clk slow]}]
  utl::report [format "cfg_clk tree: %d root buffers, %.1f ps before core_clk" $added $gap]
  if {$gap < 15.0} {
    break
  }
  insert_buffer -net [$cfg_root getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name cfg_clk_delay -net_name cfg_clk_delay
  estimate_parasitics -placement
}
read_sdc $::env(TXBF_SDC_FILE)
set_propagated_clock [all_clocks]

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
