# Routed ECO of release 1.4: the repair of 1.3, then the taps of the spare groups in the channels
source $::env(TXBF_ECO_REPAIR_TCL)
source [file join [file dirname [info script]] channel_taps.tcl]
