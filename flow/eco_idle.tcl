# Release 1.1 on the routed database of 1.0.1: pc_tlast and pc_tuser are gated with pc_tvalid by one
# AND gate in front of each port buffer. No cell of the start database moves or is removed, apart
# from the filler or decap cell that gives way to each gate.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

proc report_corners {} {
  foreach corner {slow typ fast} {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end -digits 1
  }
}

proc report_ports {ports} {
  foreach corner {slow typ fast} {
    puts "Ports at corner $corner"
    report_checks -path_delay max -corner $corner -to $ports -group_path_count [llength $ports] -format end -digits 1
    report_checks -path_delay min -corner $corner -to $ports -group_path_count [llength $ports] -format end -digits 1
  }
}

# Timing of the start database on sign-off's parasitics
foreach {corner name} {slow SS typ TT fast FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
}
set gated_ports [concat pc_tlast [lmap bit {0 1 2 3 4 5 6 7 8 9} {string cat "pc_tuser\[$bit\]"}]]
puts "eco: start database"
report_corners
report_ports [get_ports [concat $gated_ports pc_tvalid]]

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) 1
}
set and_master [[ord::get_db] findMaster $::env(ECO_GATE_CELL)]
set and_width [$and_master getWidth]

# The one cell on a port's net is its buffer (flow/port_buffers.tcl)
proc port_buffer {block port} {
  set net [[$block findBTerm $port] getNet]
  set cells [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $cells] != 1} {
    error "eco: $port has [llength $cells] cells on its net"
  }
  return [lindex $cells 0]
}

set valid_buffer [port_buffer $block pc_tvalid]
set valid_net [[$valid_buffer findITerm A] getNet]
puts "eco: pc_tvalid is [$valid_net getName] at the input of [$valid_buffer getName]"

# Filler and decap cells, which are the only cells that may give way
set ::fill_masters $::env(FILL_CELLS)
proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0}]
}

# The nearest fill cell to a point that is at least as wide as the gate
proc nearest_fill {block x y width} {
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![is_fill $inst] || [[$inst getMaster] getWidth] < $width} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

global_route -start_incremental

set added {}
set removed {}
set touched_nets [list $valid_net]
foreach port $gated_ports {
  set buffer [port_buffer $block $port]
  set buffer_input [$buffer findITerm A]
  set data_net [$buffer_input getNet]
  set stem eco_idle_[string map {[ _ ] {}} $port]

  # Gate and its output net
  set gate [odb::dbInst_create $block $and_master $stem]
  set gate_net [odb::dbNet_create $block ${stem}_gated]
  # The port buffer is dont_touch (flow/port_buffers.tcl) and stays so once its input is moved
  $buffer setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $gate_net
  $buffer setDoNotTouch 1
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $valid_net
  [$gate findITerm Y] connect $gate_net

  # In the place of the nearest wide enough fill cell
  set box [$buffer getBBox]
  set fill [nearest_fill $block [$box xMin] [$box yMin] $and_width]
  if {$fill eq ""} {
    error "eco: no fill cell left for $stem"
  }
  set location [$fill getLocation]
  set orient [$fill getOrient]
  lappend removed [$fill getName]
  odb::dbInst_destroy $fill
  $gate setOrient $orient
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus FIRM
  lappend added $stem
  lappend touched_nets $data_net $gate_net
  puts "eco: $stem at [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}], [$data_net getName] and [$valid_net getName] into [$buffer getName]"
}
puts "eco: [llength $added] gates added, fill cells given way: [join $removed { }]"

# Supplies of the new gates
global_connect
check_placement -verbose

# Nets whose pins changed lose their wires and are routed again
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

# Timing repair at SS, TT and FF on extracted parasitics. Only endpoints that miss are repaired: the
# start database met every corner, and padding those that meet narrowly would change cells of 1.0.1.
# A hold margin just under zero turns that padding off.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: routed, before repair"
report_corners
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin -0.01

# Cells of the start database are locked while repair cells are legalized, so that only new cells move
set unlocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists start_cell([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_repair.rpt -verbose 1

# Fill in the gaps that are left beside the gates
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "eco: final"
report_corners
report_ports [get_ports [concat $gated_ports pc_tvalid]]
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC)
