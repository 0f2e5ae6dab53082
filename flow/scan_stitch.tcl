# Scan chains stitched by location after global placement: eight chains balanced to one flop,
# a lockup latch where a chain passes between the core_clk and cfg_clk trees, and a buffer tree
# on scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# Scan flops with their place and clock port
set flops {}
set ports {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $ports $key]} {
    dict set ports $key [clock_port $clock_net]
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [dict get $ports $key]]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 910 "Only $count scan flops for $chains chains"
}

# Cut the flops into eight slices of the strip from west to east, one chain each. Within a
# chain, each clock's flops follow in a serpentine over bands of 20 rows, so that a chain
# changes trees at most once.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {members band} {
  set keyed {}
  foreach flop $members {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set by_x [lsort -integer -index 1 $flops]
set base [expr {$count / $chains}]
set extra [expr {$count % $chains}]
set start 0
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set slice [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size

  set ordered {}
  foreach clock [lsort -unique [lmap flop $slice { lindex $flop 3 }]] {
    set members [lsearch -all -inline -index 3 -exact $slice $clock]
    lappend ordered {*}[serpentine $members $band]
  }

  # Scan input port to the first flop, through a buffer beside the port
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set source [$in_term getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $source
  }
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  [$port_buffer findITerm A] connect $source
  set source [odb::dbNet_create $block "scan_in_buffer_$chain.y"]
  [$port_buffer findITerm Y] connect $source
  lassign [$in_term getFirstPinLocation] found port_x port_y
  $port_buffer setLocation [expr {max($port_x, [[$block getCoreArea] xMin])}] $port_y
  $port_buffer setPlacementStatus PLACED
  # Repair would take the buffer out again where the first flop lies close to the port.
  $port_buffer setDoNotTouch 1
  set previous ""
  foreach flop $ordered {
    lassign $flop inst x y clock
    set si [$inst findITerm SI]
    $si disconnect
    # A DLLx1 on the launching clock holds the data for half a cycle, so the skew between the
    # two trees cannot cause a hold miss at the crossing.
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      set launch [lindex $previous 0]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_$chain.q"]
      [$latch findITerm Q] connect $source
      $latch setLocation {*}[lrange [$launch getLocation] 0 1]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    $si connect $source
    set source [[$inst findITerm QN] getNet]
    set previous $flop
  }

  # Last flop to the scan output port, through a buffer in place of the RTL's tie
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set sink [$out_term getNet]
  set tie [driver_of $sink]
  while {$tie ne ""} {
    set tie_inst [$tie getInst]
    set tie_input [$tie_inst findITerm A]
    set upstream [expr {$tie_input eq "NULL" ? "NULL" : [$tie_input getNet]}]
    odb::dbInst_destroy $tie_inst
    set tie ""
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1} {
      set tie [driver_of $upstream]
    }
  }
  set port_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $source
  [$port_buffer findITerm Y] connect $sink
  $port_buffer setLocation {*}[lrange [[lindex $ordered end 0] getLocation] 0 1]
  $port_buffer setPlacementStatus PLACED
  utl::report "Scan chain $chain: $size flops"
}
utl::report "Scan stitch: $count flops in $chains chains, $lockups lockup latches"

# Buffer tree on scan_en: loads are clustered by place, 24 to a buffer, level by level up to
# the port. Buffers that placement's virtual repair left on the net are taken out first.
proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[enable_loads $output]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0
set loads {}
foreach iterm [enable_loads $enable_net] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm $x $y]
}
set level 0
while {[llength $loads] > 24} {
  set groups [expr {([llength $loads] + 23) / 24}]
  set columns [expr {int(ceil(sqrt($groups * 4.0)))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set next {}
  set by_x [lsort -integer -index 1 $loads]
  for {set c 0} {$c < $columns} {incr c} {
    set column [lsort -integer -index 2 [lrange $by_x [expr {$c * $per_column}] \
      [expr {($c + 1) * $per_column - 1}]]]
    for {set i 0} {$i < [llength $column]} {incr i 24} {
      set group [lrange $column $i [expr {$i + 23}]]
      set name "scan_en_tree_${level}_[llength $next]"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "$name.y"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
    }
  }
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $enable_net
}
utl::report "Scan enable tree: $level levels"

global_connect
