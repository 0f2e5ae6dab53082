# Padding of the pin-dense cells, then the repair after detailed placement of release 1.1
source [file join [file dirname [info script]] pin_padding.tcl]
source [file join [file dirname [info script]] .. place_repair.tcl]
