# Engine: extraction of the detailed route's database for the route ECO

# This runs in a session of its own, because an extraction drops the router's
# patches from the database that its session writes (runs/top-10-first-detailed-route.rst).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_INPUT) 5_1_grt.sdc

source [file join [file dirname [info script]] via_rc.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_INPUT)].spef
puts "route extraction: [file rootname $::env(ROUTE_ECO_INPUT)].spef written"
