# Abstract, netlist and constraints of the block for integration

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)/$::env(VIEWS_TOP)

write_abstract_lef -bloat_occupied_layers $out.lef

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v

# Behind a tree the port delays follow the mean register clock arrival, as sign-off reads them, so
# the written file times each port from a named reference register. The arrivals come from the
# parasitics of the slow corner's session.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
read_sdc $::env(VIEWS_FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
write_sdc -digits 3 $out.sdc
