source [file join [file dirname [info script]] capture_place.tcl]

source [file join [file dirname [info script]] scan_stitch.tcl]

source [file join [file dirname [info script]] merge_ties.tcl]
