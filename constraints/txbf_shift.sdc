# txbf scan shift mode (times in ps, loads in fF)

# Clocks: the tester drives both clock ports at 100 MHz
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name cfg_clk -period $shift_period [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock ports may arrive up to 20 ps apart in this mode too, and chains cross between
# the trees at their lockup latches, so we add that skew between the clocks in both directions.
set port_skew 20
foreach {launch capture} {core_clk cfg_clk cfg_clk core_clk} {
  set_clock_uncertainty -from $launch -to $capture -setup [expr {28 + $port_skew}]
  set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + $port_skew}]
}

# scan_en is left free in this mode, so that its rise and fall are timed at the shift period from the
# tester budget below, setup and hold, to every scan flop's SE pin, every clock gate's test pin and the
# gates in front of the banks' ce and we. The functional paths are timed at this period too.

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

# Tester budget on every port
set tester_budget 3000

# Ports of the core domain and scan
set core_in [get_ports {fb_tdata[*] fb_tvalid fb_tlast pc_tready core_rst_n scan_en scan_in[*]}]
set core_out [get_ports {fb_tready pc_tdata[*] pc_tvalid pc_tlast pc_tuser[*] scan_out[*]}]
set_input_delay {*}$core_ref -max $tester_budget $core_in
set_input_delay {*}$core_ref -min 0 $core_in
set_output_delay {*}$core_ref -max $tester_budget $core_out
set_output_delay {*}$core_ref -min 0 $core_out

# Ports of the cfg domain
set csr_in [get_ports {cfg_rst_n csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid
                       csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set csr_out [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*]
                        csr_rresp[*] csr_rvalid csr_irq}]
set_input_delay {*}$cfg_ref -max $tester_budget $csr_in
set_input_delay {*}$cfg_ref -min 0 $csr_in
set_output_delay {*}$cfg_ref -max $tester_budget $csr_out
set_output_delay {*}$cfg_ref -min 0 $csr_out
