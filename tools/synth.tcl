# Synthesis of txbf at the slow corner (gatesyn; tools.mk sets the variables)

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(SYNTH_THREADS)

# Libraries: LVT first (it gives the units), SLVT, the RVT cells that the RTL and SDC name, the SRAM last
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)

# Cells barred from mapping. DFFHQx4 and the other flops without a scan twin would block the
# scan swap after the floorplan, and RVT stays for the instantiated clock gate and the port driver.
set_dont_use $env(SYNTH_DONT_USE)

# Inferred clock gates, when a cell is given
if {$env(SYNTH_CLOCK_GATE) ne ""} {
  unset_dont_use $env(SYNTH_CLOCK_GATE)
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers keep their names, polarity and count, so that the sign-off's register check and the
# bit-slice sites can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay grouped by module for the cell report and the floorplan's region scripts.
set_keep_hierarchy -all -across

# Design
set params {}
foreach pair $env(SYNTH_PARAMS) {
  lappend params -parameter $pair
}
read_rtl -top $env(SYNTH_TOP) {*}$params {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

# Results
write_netlist -flat -paths $out/$env(SYNTH_TOP).v
write_hints $out/hints
write_register_record -flat $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
