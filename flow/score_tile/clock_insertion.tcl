# Clock arrival at the routed tile's registers, from its clock pin, at the slow corner.
# The engine's clock tree reaches the tile pins early by the mean of these.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::score_tile_views 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && [string is double $arrival]} {
    lappend arrivals $arrival
  }
}
if {[llength $arrivals] < 1000} {
  utl::error FLW 930 "clock insertion: only [llength $arrivals] register clock pins have an arrival"
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
set sorted [lsort -real $arrivals]
set mean [expr {$total / [llength $arrivals]}]
set stream [open $::env(CLOCK_INSERTION_FILE) w]
puts $stream [format "mean %.1f min %.1f max %.1f registers %d" $mean [lindex $sorted 0] [lindex $sorted end] [llength $arrivals]]
close $stream
puts [format "clock insertion: %d registers, %.1f to %.1f ps, mean %.1f ps at the slow corner" \
  [llength $arrivals] [lindex $sorted 0] [lindex $sorted end] $mean]
