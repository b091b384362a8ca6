# Constraints of one mode as the timer resolves them on the routed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the built tree's mean arrival, which the constraints
# turn into a reference pin at the register nearest that mean.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
puts "views: $::env(VIEWS_MODE) constraints of [file tail $::env(VIEWS_DB)] written to $::env(VIEWS_SDC_OUT)"
