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

# The tile branch's leaf buffers and nets are named after the tile instances by
# post_cts.tcl, and keep the backslashes of those escaped names
# (tile_clk_leaf_tile\_6\__score), which the SPEF reader refuses. They lose the
# backslashes here, before the first extraction.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string match tile_clk_leaf_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map [list "\\" ""] $name]
    incr renamed
  }
}
puts "route report: $renamed tile clock leaf names without backslashes"

# post_cts.tcl gives some of its buffers and their output nets one name
# (core_clk_delay_N, tile_clk_leaf_*, clock_leaf_delay_N). Verilog keeps cells and
# wires in one name space, so the final netlist could not be read by Yosys; each such
# net takes the suffix _net.
set clashes 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr clashes
  }
}
puts "route report: $clashes nets renamed apart from the cells of the same name"

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_stage_slack "detailed route, extracted"
