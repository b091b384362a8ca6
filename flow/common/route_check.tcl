# After detailed route: the router must leave no violation

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 910 "detailed route left no report $drc_report"
}
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
# The routed database is written aside before the stop, so that an ECO can start from it.
if {$markers} {
  write_db $::env(RESULTS_DIR)/5_2_route_violations.odb
  utl::error FLW 911 "detailed route left $markers violations, listed in $drc_report; the database is kept as 5_2_route_violations.odb"
}
puts "detailed route: no violations left"
