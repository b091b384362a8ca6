# Final report: slack with the extracted parasitics read for each corner

source [file join [file dirname [info script]] slack_summary.tcl]

# The flow reads the extracted parasitics once for all corners, which left the
# fast corner's hold a few ps off, so each corner reads them again.
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  utl::error FLW 912 "no extracted parasitics $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_stage_slack "routed, extracted"
