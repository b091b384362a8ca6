# Engine after the back end's global route: design and setup repair on the routed
# estimate, hold by delay buffers, then the slack for the run record.
#
# The flow's own repair after the global route (skipped by SKIP_INCREMENTAL_REPAIR)
# repairs hold as well, and at this size its hold repair ran for over 90 minutes
# and had not ended (runs/top-08-sram-buffers.rst). Here the resizer repairs design
# rules and setup, and hold_fix.tcl puts delay buffers ahead of the failing hold
# endpoints, a bounded number of passes.
#
# The flow has written the guides before this hook runs, so they are written again
# after the repair's incremental routes.
source [file join [file dirname [info script]] .. common slack_summary.tcl]

estimate_parasitics -global_routing
report_stage_slack "global route, before repair"

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

source [file join [file dirname [info script]] hold_fix.tcl]
check_placement -verbose

write_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing
report_stage_slack "global route"
