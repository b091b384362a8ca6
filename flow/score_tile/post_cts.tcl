# Score tile after the clock tree: constraints against the tree, timing repair

source [file join [file dirname [info script]] .. common slack_summary.tcl]

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again now. The flow wrote them with ideal clocks.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_slack "clock tree, before repair"

# setup at the slow corner and hold at the fast one, both corners loaded
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack "clock tree, after repair"
