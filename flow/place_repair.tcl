# Setup repair on the legal placement, then legalization of what it added. Scan flops come out of
# the swap at the synthesized size, and the legalizer moves some cells out of the bank channels
# by up to 30 um, so paths are judged here rather than before legalization.
source [file join [file dirname [info script]] port_buffers.tcl]

estimate_parasitics -placement
repair_timing_helper -setup

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
