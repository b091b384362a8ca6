# M8 and M9 resistance for the final report's drop analysis
# The platform leaves both layers without resistance, which stops the analysis
# (PSM-0021) now that they carry the grid. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report's extraction, which flat timing reads, gets the cut resistances too.
source [file join [file dirname [info script]] via_rc.tcl]
