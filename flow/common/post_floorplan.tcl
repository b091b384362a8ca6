# Hook after the floorplan: scan swap, then the constraint check on the scan netlist
source [file join [file dirname [info script]] scan_swap.tcl]

check_constraints floorplan
