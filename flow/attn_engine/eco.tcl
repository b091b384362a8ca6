# Engine: the detailed route's slack on extracted parasitics, ahead of the fill cells
#
# No repair runs here. A repair on the detailed-routed database that routes only the
# changed nets again was tried on the routed tile and did not work: with guides on
# every net the router took up every net again, and with guides on the changed nets
# alone it still reported over 350,000 violations in its first round, against none
# before. Hold is therefore repaired before the detailed route, and this stage only
# extracts the routed wires, reads them for each corner and reports the slack for
# the run record, before the flow places the fill cells.
source [file join [file dirname [info script]] .. common slack_summary.tcl]

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_stage_slack "detailed route, extracted"
