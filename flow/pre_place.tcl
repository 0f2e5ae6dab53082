# Before global placement: slice flops at their sites, and scan_en kept out of the placer's
# virtual repair, since the chain stitch builds its tree by place afterwards

source [file join [file dirname [info script]] slices.tcl]

[[[ord::get_db_block] findBTerm scan_en] getNet] setDoNotTouch 1
