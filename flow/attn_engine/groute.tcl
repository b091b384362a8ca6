# First global route of the placed top, with timing from placement and from the route
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Setup binds at the slow corner, so the worst and total slack are the slow corner's.
estimate_parasitics -placement
puts "placed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1

# This route only measures the band, so it keeps its overflow. Thirty rounds of
# congestion repair had not ended after 45 minutes, and the second round stopped
# with an edge usage of 65535 (GRT-0229) on one placement, so it runs one round.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 1 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/3_groute_congestion.rpt

estimate_parasitics -global_routing
puts "routed timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_groute.odb
