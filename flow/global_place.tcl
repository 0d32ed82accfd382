# After global placement: scan chains, then the spare groups, which stay off the chains

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
