# Metal-only ECO on a routed database, from the change list that ECO_CHANGES names
#
# One change a line, in three columns (operation, pin as INSTANCE/PIN, net), and # starts a comment:
#   create_net  -    NET    a new net, which must not exist yet
#   disconnect  PIN  NET    PIN leaves NET, and must be on it
#   connect     PIN  NET    PIN joins NET, and must be free
# Names are those of the database (u_csr._0233_, spare_005_AND2x2_0/A), and a bracket may be written
# with or without its backslash. A change that does not apply stops the run with an error. Only the
# nets whose pins changed are routed again, and no cell is added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

proc report_corners {{through {}}} {
  foreach corner {slow typ fast} {
    puts "Corner $corner"
    foreach delay {max min} {
      if {[llength $through] > 0} {
        report_checks -path_delay $delay -corner $corner -through $through -group_path_count 5 \
          -format end -digits 1
      } else {
        report_checks -path_delay $delay -corner $corner -group_path_count 1 -format end -digits 1
      }
    }
  }
}

# One extraction corner serves the three timing corners, as in the final report
define_process_corner -ext_model_index 0 X
set spef_file $::env(OBJECTS_DIR)/6_0_eco_metal.spef
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  read_spef $::spef_file
}

# Change list
set changes {}
set channel [open $::env(ECO_CHANGES)]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
    continue
  }
  if {[llength $fields] != 3} {
    error "eco_metal: $::env(ECO_CHANGES):$number: expected operation, pin and net, got '$line'"
  }
  lappend changes [list $number {*}$fields]
}
close $channel
if {[llength $changes] == 0} {
  error "eco_metal: $::env(ECO_CHANGES) holds no change"
}

proc find_by_name {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL" && ![string match {*\\*} $name]} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc find_pin {where name} {
  set slash [string last / $name]
  set inst [find_by_name Inst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} {
    error "eco_metal: $where: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_metal: $where: [$inst getName] ([[$inst getMaster] getName]) has no pin [string range $name [expr {$slash + 1}] end]"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "eco_metal: $where: $name is a supply pin"
  }
  return $iterm
}

# Names checked before any change
set new_nets {}
set disconnected {}
foreach change $changes {
  lassign $change number operation pin net
  set where "$::env(ECO_CHANGES):$number"
  switch -- $operation {
    create_net {
      if {$pin ne "-"} {
        error "eco_metal: $where: create_net takes - for its pin"
      }
      if {[find_by_name Net $net] ne "NULL" || $net in $new_nets} {
        error "eco_metal: $where: net $net exists already"
      }
      lappend new_nets $net
    }
    connect -
    disconnect {
      set iterm [find_pin $where $pin]
      if {[find_by_name Net $net] eq "NULL" && $net ni $new_nets} {
        error "eco_metal: $where: no net $net"
      }
      if {$operation eq "disconnect"} {
        lappend disconnected [get_pins [$iterm getName]]
      }
    }
    default {
      error "eco_metal: $where: unknown operation $operation"
    }
  }
}

puts "eco_metal: start database"
extract
report_corners
if {[llength $disconnected] > 0} {
  puts "eco_metal: paths through the pins to be disconnected"
  report_corners $disconnected
}

# Changes
global_route -start_incremental

# Spares, revision ties and their nets are dont_touch, which also bars a change of connection.
# It is lifted for each change alone and restored.
proc with_touch {objects script} {
  set held {}
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
}

set touched {}
set connected {}
foreach change $changes {
  lassign $change number operation pin net
  set where "$::env(ECO_CHANGES):$number"
  if {$operation eq "create_net"} {
    odb::dbNet_create $block $net
    puts "eco_metal: $where: net $net created"
    continue
  }
  set iterm [find_pin $where $pin]
  set inst [$iterm getInst]
  set target [find_by_name Net $net]
  if {$target eq "NULL"} {
    error "eco_metal: $where: no net $net"
  }
  set current [$iterm getNet]
  if {$operation eq "disconnect"} {
    if {$current eq "NULL" || [$current getName] ne [$target getName]} {
      error "eco_metal: $where: $pin is on [expr {$current eq "NULL" ? "no net" : [$current getName]}], not on $net"
    }
    with_touch [list $inst $current] {
      $iterm disconnect
    }
  } else {
    if {$current ne "NULL"} {
      error "eco_metal: $where: $pin is still on [$current getName]; disconnect it first"
    }
    with_touch [list $inst $target] {
      $iterm connect $target
    }
    lappend connected [get_pins [$iterm getName]]
  }
  lappend touched $target
  puts "eco_metal: $where: $operation [$iterm getName] [$target getName]"
}

# Every touched net has one driver, and none has loads without one
set touched [lsort -unique $touched]
foreach net $touched {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getName]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] > 1 || ($loads > 0 && [llength $drivers] == 0)} {
    error "eco_metal: net [$net getName] has drivers {$drivers} and $loads loads after the changes"
  }
  puts "eco_metal: [$net getName]: driver {$drivers}, $loads loads"
}

# Routing of the touched nets alone
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "eco_metal: [llength $changes] changes, [llength $touched] nets routed again, $violations router violations"
if {$violations > 0} {
  error "eco_metal: $violations router violations, see $::env(REPORTS_DIR)/6_0_eco_metal_drc.rpt"
}
if {![design_is_routed]} {
  error "eco_metal: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_metal_antennas.log
check_placement -verbose

puts "eco_metal: final"
extract
report_corners
if {[llength $connected] > 0} {
  puts "eco_metal: paths through the connected pins"
  report_corners $connected
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_ODB)
write_sdc -no_timestamp $::env(ECO_SDC)
