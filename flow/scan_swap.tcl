# Scan flops: every flip-flop becomes its SDFH twin, with SE on scan_en. Until the chains are
# stitched after global placement, each SI reads its own flop's output.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size flavor]} {
    continue
  }
  set twin [$db findMaster SDFHx${size}_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_qn"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match SDFH* [[$inst getMaster] getName]] &&
      ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  utl::error FLW 903 "Flops without a scan twin: [lrange $left 0 9]"
}
utl::report "Scan swap: $swapped flops"
