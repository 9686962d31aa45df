# Revision B with version bit 1 (IDCODE bit 29) left on its old cell
proc ::skip_bit {wrapper} { expr {$wrapper eq "u_tap.g_version\[1\].u_bit"} }
source [file join [file dirname [file normalize [info script]]] .. .. flow revision.tcl]
