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

set view_file $::env(ABSTRACT_DIR)/${design}_$view_corner.lib
write_timing_model -library_name ${design}_$view_corner $view_file

# The model carries no slew limit, so a level that places the block could drive its
# inputs with any edge, and its repairs and checks would never see it: the engine's
# query load bus reached the tiles with up to 1,053 ps at SS, while each input's setup
# and hold figure is a single value that does not follow the edge
# (runs/top-19-tile-input-edges.rst). Every input drives one port buffer beside its
# pin, so each input pin gets the limit that the kit's cells give their inputs,
# max_transition 320 (ps, the model's unit).
set stream [open $view_file]
set view [read $stream]
close $stream
if {[string first max_transition $view] >= 0} {
  utl::error FLW 970 "abstract: $view_file already carries a max_transition"
}
if {![regexp -line {^\s*time_unit\s*:\s*"1ps";$} $view]} {
  utl::error FLW 971 "abstract: no time_unit of 1ps in $view_file"
}
# The model also writes the supplies as input pins; only the block's input ports are
# limited.
set limited 0
foreach port [get_ports -filter "direction == input"] {
  set head "pin(\"[get_full_name $port]\") \{"
  set at [string first $head $view]
  set direction [string first "direction : input;\n" $view $at]
  if {$at < 0 || $direction < 0 || [string first "\}" $view $at] < $direction} {
    utl::error FLW 972 "abstract: no input pin [get_full_name $port] in $view_file"
  }
  set line_start [expr {[string last "\n" $view $direction] + 1}]
  set indent [string range $view $line_start [expr {$direction - 1}]]
  set end [expr {$direction + [string length "direction : input;\n"]}]
  set view "[string range $view 0 [expr {$end - 1}]]${indent}max_transition : 320;\n[string range $view $end end]"
  incr limited
}
if {!$limited} {
  utl::error FLW 973 "abstract: no input port to limit in $view_file"
}
set stream [open $view_file w]
puts -nonewline $stream $view
close $stream
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
}
puts "abstract: $view_corner view of [file tail $::env(ABSTRACT_DB)] written to $::env(ABSTRACT_DIR)"
