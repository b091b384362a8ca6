# Engine after the global route of the back end: slack on the routed estimate
source [file join [file dirname [info script]] .. common slack_summary.tcl]

estimate_parasitics -global_routing
report_stage_slack "global route"
