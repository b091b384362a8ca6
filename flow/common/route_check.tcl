# After detailed route: the router must leave no violation

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 910 "detailed route left no report $drc_report"
}
set report [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
  utl::error FLW 911 "detailed route left $markers violations, listed in $drc_report"
}
puts "detailed route: no violations left"
