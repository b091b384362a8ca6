# Block abstract: one corner's Liberty view, and the LEF, from the latest database

# Each corner is written in its own session (CORNERS holds one), because with
# several loaded the fast view gets the slow clock-to-output.

set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set stage [string index [file tail $::env(ABSTRACT_DB)] 0]
file mkdir $::env(ABSTRACT_DIR)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ABSTRACT_DB)

# The hand-off views (flow/views.mk) give a routed level's own constraints and
# parasitics. Otherwise the tile's are read at the database's stage.
set handoff [info exists ::env(ABSTRACT_SDC)]
if {$handoff} {
  set stage 6
}

# From the clock tree on, port budgets refer to the tree's mean arrival.
if {$stage >= 4} {
  set ::clock_tree_built 1
}
# without input drivers, which write_timing_model would add to every arc
if {$handoff} {
  read_sdc $::env(ABSTRACT_SDC)
} else {
  set ::env(SIGNOFF_MODE) func
  set ::score_tile_views 1
  read_sdc $::env(TILE_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl

if {$handoff} {
  read_spef $::env(ABSTRACT_SPEF)
} elseif {$stage >= 6 && [file exists [file rootname $::env(ABSTRACT_DB)].spef]} {
  read_spef [file rootname $::env(ABSTRACT_DB)].spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The engine's tree drives the clock pin, so the view carries no source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_$view_corner $::env(ABSTRACT_DIR)/${design}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
puts "abstract: $view_corner view of [file tail $::env(ABSTRACT_DB)] written to $::env(ABSTRACT_DIR)"
