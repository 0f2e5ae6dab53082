# Setup and hold slack at named output ports, one corner a session, on given parasitics
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

set report [open $::env(PORT_REPORT) w]
puts $report [format "%-14s %10s %10s" port setup_ps hold_ps]
foreach name $::env(PORT_NAMES) {
  set ports [get_ports -quiet $name]
  if {[llength $ports] == 0} {
    error "port_timing: no port matches $name"
  }
  foreach port $ports {
    set setup [get_property [lindex [find_timing_paths -to $port -path_delay max] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
    puts $report [format "%-14s %10.1f %10.1f" [get_full_name $port] $setup $hold]
  }
}
close $report
