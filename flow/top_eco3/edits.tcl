# ECO 3's own edits inside the top's patch step
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] lane_ports.tcl]
