# After global placement: the scan stitch of 1.0.1, then the spare groups
source [file join [file dirname [info script]] .. scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
