# Engine: hold ECO on the routed and extracted database, with an incremental route of
# the changed nets only (a trial, not in the flow yet)
#
# Tried on the routed top of runs/top-10-first-detailed-route.rst through the flow's
# run target (ECO_DB, ECO_SDC, ECO_SPEF, ECO_OUT): it reproduced the sign-off's hold
# (-34.4 ps at 125 and 202 endpoints) and put in 1,538 buffers at 1,121 endpoints under
# 12 ps, but its detailed route stood at 30% of its first iteration with 1,421
# violations after 18 minutes, when it was stopped (runs/top-12-outline-86k.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

# The procedures of hold_fix.tcl find the failing endpoints at each corner and put
# delay buffers ahead of them; here they run once, with no pass of their own.
set ::env(HOLD_FIX_PASSES) 0
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] .. common slack_summary.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_stage_slack "routed, before the hold ECO"

set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
set inserted [hold_fix_pass eco $hold_fix_margin]

# Only the new buffers may move, so every other cell is locked while they are
# legalized, and its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match hold_fix_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Each net that lost a pin to a buffer, and each new net, is routed again.
set changed 0
foreach inst [$block getInsts] {
  if {![string match hold_fix_eco_* [$inst getName]]} {
    continue
  }
  foreach terminal {A Y} {
    set net [[$inst findITerm $terminal] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental
puts "hold ECO: $inserted buffers, $changed net ends routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 \
  {*}[expr {[info exists ::env(ECO_ROUTE_ARGS)] ? $::env(ECO_ROUTE_ARGS) : ""}]
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
