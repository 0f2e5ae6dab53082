# Routing resources of release 1.1, and the repair options of this release for the repair on the
# global route
source [file join [file dirname [info script]] .. global_route.tcl]
source $::env(TXBF_REPAIR_HOOK)
source [file join [file dirname [info script]] pin_padding.tcl]
