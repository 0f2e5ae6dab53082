# Before global placement: slice flops at their sites, bank registers beside their pins, and
# scan_en kept out of the placer's virtual repair, since the chain stitch builds its tree by
# place afterwards

source [file join [file dirname [info script]] slices.tcl]
source [file join [file dirname [info script]] bank_registers.tcl]

[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
