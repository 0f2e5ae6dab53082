# Hold buffers of a routed database: the endpoints behind every chain, and the worst hold path of
# each such endpoint at every corner with the delay of its hold buffers taken out

define_corners slow typ fast
foreach corner {slow typ fast} {
  foreach lib $::env(HOLD_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
source $::env(HOLD_RC)
extract_parasitics -for_timing -ext_model_file $::env(HOLD_RULES)

set out [open $::env(HOLD_REPORT) w]
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# The database keeps brackets in names escaped, the timer's names and patterns do not
proc pin_name {iterm} {
  string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Loads at the end of a chain, through every hold buffer below it
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      lappend ends {*}[chain_ends [$iterm getInst]]
    } else {
      lappend ends [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends [$bterm getName]
  }
  return $ends
}

# Chains and their loads
set ends [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  set loads [lsort -unique [chain_ends $inst]]
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_name $iterm]
    }
  }
  puts $out [join [list buffer [$inst getName] [[$inst getMaster] getName] $driver {*}$loads] \t]
  foreach load $loads {
    dict set ends $load 1
  }
}

# Clock arrival at both registers of a path, with the pessimism that the check gives back, and the
# clock nets that feed them. The earliest arrival over the corners is the fast corner's, so these
# figures hold for that corner only.
proc clock_pins {path_end} {
  set capture [$path_end target_clk_path]
  if {$capture eq "NULL"} {
    return [list - - - - -]
  }
  set capture_pin [$capture pin]
  set start [$path_end startpoint]
  set launch_arrival -
  set launch_net -
  if {![$start is_top_level_port]} {
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin is_register_clock]} {
        set launch_arrival [format %.2f [expr {[get_property $pin arrival_min_rise]}]]
        set launch_net [get_full_name [get_nets -of_objects $pin]]
      }
    }
  }
  list $launch_arrival [format %.2f [expr {[$capture arrival] * 1e12}]] \
    [format %.2f [expr {[$path_end check_crpr] * 1e12}]] $launch_net \
    [get_full_name [get_nets -of_objects $capture_pin]]
}

# Worst hold path of every load at each corner, or through it where the load is a gate. The hold
# buffers' own delay (input to output) is summed along the path, and the slack less that sum stands
# for the path without them.
foreach load [dict keys $ends] {
  if {[string first / $load] < 0} {
    set pin [get_ports [escaped $load]]
  } else {
    set pin [get_pins [escaped $load]]
  }
  foreach corner {slow typ fast} {
    set path_ends [find_timing_paths -to $pin -path_delay min -corner $corner]
    if {![llength $path_ends]} {
      set path_ends [find_timing_paths -through $pin -path_delay min -corner $corner]
    }
    if {![llength $path_ends]} {
      puts $out [join [list path $load $corner none] \t]
      continue
    }
    set path_end [lindex $path_ends 0]
    set hold_delay 0.0
    set count 0
    set previous ""
    foreach point [$path_end points] {
      set point_pin [$point pin]
      set instance [$point_pin instance]
      if {$previous ne "" && $instance ne "NULL" && [string match hold* [get_full_name $instance]]
          && [sta::pin_direction $point_pin] eq "output"} {
        set hold_delay [expr {$hold_delay + [$point arrival] - [$previous arrival]}]
        incr count
      }
      set previous $point
    }
    set start_clock [$path_end startpoint_clock]
    set end_clock [$path_end target_clk]
    set fields [list path $load $corner \
      [format %.2f [expr {[$path_end slack] * 1e12}]] \
      [format %.2f [expr {$hold_delay * 1e12}]] $count \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]] \
      [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] \
      [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}]]
    lappend fields {*}[clock_pins $path_end]
    puts $out [join $fields \t]
  }
}
close $out
