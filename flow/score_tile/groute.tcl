# Score tile after global route: slack with the routed wires' estimate

source [file join [file dirname [info script]] slack_summary.tcl]

estimate_parasitics -global_routing
report_tile_slack "global route"
