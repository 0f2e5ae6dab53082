# Abstract, netlist and reference registers of the block for integration

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set out $::env(VIEWS_DIR)/$::env(VIEWS_TOP)

write_abstract_lef -bloat_occupied_layers $out.lef

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out.v

# Behind a tree the port delays count from the mean register clock arrival, as sign-off reads them.
# The hand-off SDCs name the register nearest that mean instead, found here on the slow corner's
# parasitics with the func constraints as sign-off reads them.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built [expr {$::env(VIEWS_CLOCKS) eq "propagated"}]
read_sdc $::env(VIEWS_FUNC_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set references [open $out.references.tsv w]
puts $references "# clock\treference register clock pin\tmean clock arrival (ps)"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set found [dict get [at_mean_arrival $name] -reference_pin]
  set pin [get_full_name $found]
  set mean [mean_clock_arrival $name]
  puts $references "$name\t$pin\t[format %.3f $mean]"
  puts "views: reference $name $pin, mean clock arrival [format %.1f $mean] ps"
}
close $references
