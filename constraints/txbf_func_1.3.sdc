# txbf functional mode of the 1.2 GHz grade, release 1.3 (times in ps, loads in fF)

# Clocks
set core_period 833
set cfg_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period -waveform [list 0 $core_period] [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The SoC delivers the two clock ports with up to 20 ps of skew between them, which no tree
# of ours can remove, so we add it to the uncertainty between the clocks in both directions.
set port_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {28 + $port_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + $port_skew}]
}

# Scan shift is off in this mode: the scan flops take their functional data and the clock gates
# follow their enables. scan_en stays low through functional operation, and the shift mode times its
# switching.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical model only, so its own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival core_clk]
set cfg_ref [at_mean_arrival cfg_clk]

# Feedback stream (MAC abuts)
set fb_in [get_ports {fb_tdata[*] fb_tvalid fb_tlast}]
set_input_delay {*}$core_ref -max 376 $fb_in
set_input_delay {*}$core_ref -min 0 $fb_in
set_output_delay {*}$core_ref -max 376 [get_ports fb_tready]
set_output_delay {*}$core_ref -min 0 [get_ports fb_tready]

# Precoder stream (TX baseband abuts)
set pc_out [get_ports {pc_tdata[*] pc_tvalid pc_tlast pc_tuser[*]}]
set_output_delay {*}$core_ref -max 376 $pc_out
set_output_delay {*}$core_ref -min 0 $pc_out
set_input_delay {*}$core_ref -max 376 [get_ports pc_tready]
set_input_delay {*}$core_ref -min 0 [get_ports pc_tready]

# Core reset and scan, at 40% of the core period as at the abutments. scan_en is held low above, so
# its delay here reaches no path.
set core_share [expr {0.4 * $core_period}]
set core_misc_in [get_ports {core_rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_ref -max $core_share $core_misc_in
set_input_delay {*}$core_ref -min 0 $core_misc_in
set_output_delay {*}$core_ref -max $core_share [get_ports {scan_out[*]}]
set_output_delay {*}$core_ref -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite, reset and interrupt of the cfg domain (fabric across the die)
set csr_in [get_ports {cfg_rst_n csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
                       csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*]
                        csr_rresp[*] csr_rvalid csr_irq}]
set_input_delay {*}$cfg_ref -max 1035 $csr_in
set_input_delay {*}$cfg_ref -min 0 $csr_in
set_output_delay {*}$cfg_ref -max 1035 $csr_out
set_output_delay {*}$cfg_ref -min 0 $csr_out
