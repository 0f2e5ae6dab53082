# The spare flops leave the clock before the tree is built, and join its leaves afterwards
# (spare_clocks.tcl), so that the tree builder does not balance them
set left 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    [$inst findITerm CLK] disconnect
    $inst setDoNotTouch 1
    incr left
  }
}
utl::report "Spare flops off the clock until the tree is built: $left"
