# The triangular array's write muxes (OA332 and its kin, nine pins on a cell three to five sites
# wide) stand in columns beside the slice flops, where global routing ran out of M2 tracks in 1.1.
# They keep one free site on each side in every detailed placement.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(OA|AO)33[12]x} [$master getName]]} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
