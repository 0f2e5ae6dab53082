# Load of every clock net, as wire and as the clock pins that it drives, at the TT corner

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)

proc load_kind {pin} {
  set inst [get_cells -of_objects $pin]
  set cell [get_property $inst ref_name]
  set name [get_property $inst name]
  switch -regexp -- $cell {
    {^fakeram} { return bank }
    {^ICG} { return gate }
    {^(SDF|DFF|DHL|DLL)} { return flop }
  }
  if {[regexp {^(clkbuf|cfg_clk_delay)} $name]} {
    return buffer
  }
  return other
}

# Drivers are the tree's buffers and the clock gates, found by name and cell as in the power table
set out [open $::env(CLOCK_LOADS) w]
puts $out "driver\tnet\twire_ff\tflop_ff\tgate_ff\tbank_ff\tbuffer_ff\tother_ff"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set name [get_property $inst name]
  if {![regexp {^ICG} $cell] && ![regexp {^(clkbuf|cfg_clk_delay)} $name]} continue
  foreach driver [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    set loads [dict create flop 0.0 gate 0.0 bank 0.0 buffer 0.0 other 0.0]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port eq "NULL"} continue
      dict set loads [load_kind $pin] [expr {[dict get $loads [load_kind $pin]] + [get_property $port capacitance]}]
    }
    set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_full_name $net] \
      [format %.4f $wire] {*}[lmap kind {flop gate bank buffer other} {format %.4f [dict get $loads $kind]}]] \t]
  }
}
close $out
