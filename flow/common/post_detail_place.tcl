# Hook after detailed placement: legal cells and a fully constrained netlist
source [file join [file dirname [info script]] util.tcl]

check_placement -verbose
check_macros [expr {[info exists ::env(MACRO_ORIENTATIONS)] ? $::env(MACRO_ORIENTATIONS) : {R0 MY}}]
check_constraints "detailed placement"
