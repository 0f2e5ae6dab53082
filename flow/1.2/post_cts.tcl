# Pin-dense cells padded, bank clocks ahead, scan order by clock latency, then the repair step of
# release 1.1 with the repair options of this release
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] pin_padding.tcl]
source [file join [file dirname [info script]] bank_clocks.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

source $::env(TXBF_REPAIR_HOOK)
source [file join [file dirname [info script]] .. post_cts.tcl]
