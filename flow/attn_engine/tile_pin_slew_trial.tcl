# Engine: trial of path repeaters on the tiles' input nets, on the route ECO's database
#
# A trial outside make's build (flow/trials.mk, target top-tile-pin-slew-trial). The
# route ECO leaves the tiles' input pins alone, because the tiles' timing views give them
# no slew limit, and the query load bus reaches the far tiles with up to about 1 ns. In
# the flat timing of the two recovered levels the setup misses are at tile[3]'s query
# row registers (runs/top-17-clean-signoff.rst). This trial gives every net with a tile
# input pin over 95% of the library's 320 ps the third round's path repeaters, routes
# the changed nets again and reports slew, setup and hold on its own extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_INPUT) 3_place.sdc
source [file join [file dirname [info script]] .. common slack_summary.tcl]
set ::env(HOLD_FIX_PASSES) 0
source [file join [file dirname [info script]] hold_fix.tcl]

# route_eco.tcl's procedures, without running its rounds
set script [open [file join [file dirname [info script]] route_eco.tcl]]
set command ""
foreach line [split [read $script] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[regexp {^proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
close $script
foreach needed {read_extraction is_tile_pin record_masters pin_slew repair_slow_paths route_changed_nets} {
  if {[info procs $needed] eq ""} {
    utl::error FLW 960 "tile pin slew trial: no procedure $needed in route_eco.tcl"
  }
}

set_dont_use $::env(DONT_USE_CELLS)
read_extraction $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_INPUT)].spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set slew_limit_ps 320.0
set long_net_margin 5
set hold_margin 5.0
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
set repeater_count 0
set two_repeaters_um 150.0
set shortest_path_um 20.0

proc tile_pins_over {limit_ps} {
  set count 0
  set worst 0.0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == score_tile" *] -filter "direction == input"] {
    set slew [pin_slew $pin]
    if {$slew > $limit_ps} {
      incr count
    }
    set worst [expr {max($worst, $slew)}]
  }
  return [format "%d tile input pins over %.0f ps, worst %.1f ps" $count $limit_ps $worst]
}

report_stage_slack "trial input, extracted"
puts "tile pin slew trial: input: [sta::max_slew_violation_count] slew violations, [tile_pins_over $slew_limit_ps]"

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
record_masters
global_route -start_incremental
set repeaters [repair_slow_paths trial 1]
set hold_buffers [hold_fix_pass trial $hold_margin]
puts "tile pin slew trial: $repeaters repeaters on the routed paths, $hold_buffers hold buffers"
route_changed_nets 4 "" {-congestion_iterations 10 -allow_congestion} 0

set output [file rootname $::env(ROUTE_ECO_INPUT)]_tile_pins
write_db $::env(RESULTS_DIR)/$output.odb
set ::env(ROUTE_ECO_INPUT) $output.odb
exec {*}$::env(OPENROAD_CMD) -no_splash [file join [file dirname [info script]] route_extract.tcl] \
  >& $::env(LOG_DIR)/5_2_route_tile_pins_extract.log
read_extraction $::env(RESULTS_DIR)/$output.spef
report_stage_slack "trial output, extracted"
puts "tile pin slew trial: output: [sta::max_slew_violation_count] slew violations, [tile_pins_over $slew_limit_ps]"
report_check_types -max_slew -violators
