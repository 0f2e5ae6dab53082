# Repair after detailed placement as in 1.2, then every spare and revision tie fixed where it was
# legalized, so that the clock tree, repair and the routed ECO place around it
source [file join [file dirname [info script]] .. 1.2 place_repair.tcl]

set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [string match u_csr.u_revision.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::report "Spares and revision ties fixed in place: $fixed"
