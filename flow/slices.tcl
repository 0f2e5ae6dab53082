# Lane and triangular-array flops at their bit-ordered sites, fixed before global placement

set sites [file join [file dirname [info script]] slice_sites.tcl]
if {[file exists $sites]} {
  source $sites
} else {
  utl::warn FLW 920 "No slice sites yet: make slice-sites writes them from the synthesized netlist"
}
