# Bank clocks ahead of the registers. The bank model asks for 50 ps of hold on every input, which
# the tree leaves to hold buffers at each of the banks' 266 inputs. Each bank's clock gate is moved
# up the tree, one buffer at a time, until the bank's clock pin leads the mean register by
# TXBF_BANK_CLOCK_LEAD ps. The read path gains that time and the inputs' setup gives it up.
# A gate joins a tree net only if that net's driver stands within TXBF_BANK_CLOCK_REACH um of it,
# since a longer branch broke the 60 ps clock-pin slew limit at the gate in a trial. This is the script
# of 1.2 with the banks listed first: in the first layout of 1.4 a buffer that the loop destroyed
# was read again from the block's list.

set block [ord::get_db_block]
set lead $::env(TXBF_BANK_CLOCK_LEAD)
set reach [expr {$::env(TXBF_BANK_CLOCK_REACH) * [$block getDbUnitsPerMicron]}]

proc pin_latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set total 0.0
set count 0
foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![[$inst getMaster] isBlock]} {
    set total [expr {$total + [pin_latency $pin]}]
    incr count
  }
}
set target [expr {$total / $count - $lead}]
utl::report [format "Bank clocks: mean register latency %.1f ps, target %.1f ps" [expr {$total / $count}] $target]

# The banks are listed before the loop, which may destroy tree buffers that the block's list holds
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}

foreach bank $banks {
  set clock_pin [get_pins [$bank getName]/clk]

  # The bank's clock gate, through any buffers that the tree put after it
  set driver [driver_of [[$bank findITerm clk] getNet]]
  while {$driver ne "" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq ""} {
    utl::error FLW 930 "No clock gate in front of [$bank getName]"
  }
  set gate_clock [[$driver getInst] findITerm CLK]

  set moves 0
  while {[pin_latency $clock_pin] > $target} {
    set net [$gate_clock getNet]
    set buffer [driver_of $net]
    if {$buffer eq "" || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$buffer getInst] findITerm A] getNet]
    set upper_driver [driver_of $upper]
    if {$upper_driver eq ""} {
      break
    }
    lassign [[$upper_driver getInst] getLocation] driver_x driver_y
    lassign [[$gate_clock getInst] getLocation] gate_x gate_y
    if {abs($driver_x - $gate_x) + abs($driver_y - $gate_y) > $reach} {
      break
    }
    $gate_clock disconnect
    $gate_clock connect $upper
    incr moves

    # A tree buffer that drove only this gate goes
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$buffer getInst]
      odb::dbNet_destroy $net
    }
    estimate_parasitics -placement
  }
  utl::report [format "Bank clock %s: %d levels up, %.1f ps" [$bank getName] $moves [pin_latency $clock_pin]]
}
