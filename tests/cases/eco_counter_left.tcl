# Revision C with the lookup counter (counter 0) left without its clearing read
proc ::skip_counter {index} { expr {$index == 0} }
source [file join [file dirname [file normalize [info script]]] .. .. flow clearing_read_eco.tcl]
