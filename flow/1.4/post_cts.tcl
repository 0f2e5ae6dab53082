# The steps after the tree of 1.2 (flow/1.2/post_cts.tcl), with the bank clocks of 1.4 and the spare
# flops joined to the tree and the leaf drivers sized for skew before the scan order and repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. 1.2 pin_padding.tcl]
source [file join [file dirname [info script]] bank_clocks.tcl]
source [file join [file dirname [info script]] spare_clocks.tcl]
source [file join [file dirname [info script]] leaf_sizing.tcl]
source [file join [file dirname [info script]] .. 1.2 scan_reorder.tcl]

source $::env(TXBF_REPAIR_HOOK)
source [file join [file dirname [info script]] .. post_cts.tcl]
