# Hook after the power grid: supplies and macros
source [file join [file dirname [info script]] util.tcl]

check_supplies
set orientations [expr {[info exists ::env(MACRO_ORIENTATIONS)] ? $::env(MACRO_ORIENTATIONS) : {R0 MY}}]
check_macros $orientations
