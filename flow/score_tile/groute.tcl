# Score tile after global route: slack with the routed wires' estimate

source [file join [file dirname [info script]] .. common slack_summary.tcl]

estimate_parasitics -global_routing
report_stage_slack "global route"
