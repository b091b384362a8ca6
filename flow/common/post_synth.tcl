# Hook after the netlist is first read: no constraint may name a missing object
source [file join [file dirname [info script]] util.tcl]

check_sdc_names $::env(SDC_FILE)
