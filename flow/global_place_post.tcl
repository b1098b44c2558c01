# After global placement: spare cells, then the scan chains, which take the spare flops too

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
