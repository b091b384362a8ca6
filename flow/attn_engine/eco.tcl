# Engine: timing ECO on the detailed-routed database, ahead of the fill cells
#
# The repair after the global route leaves hold alone (groute_repair.tcl). Here the routed
# wires are extracted and read for each corner, setup and then hold are repaired on
# them, and only the nets that the repair changed are routed again: the global
# route gives those nets guides in incremental mode, and the detailed route keeps
# every other wire. Cells that were there before the repair stay where they are
# (locked during legalization), so their wires stay on their pins.
#
# Settings: ECO_HOLD_MARGIN is the hold margin in ps (default 10, as at the clock
# tree; the flow's HOLD_SLACK_MARGIN does not reach this stage); setup is repaired
# to 0 ps; ECO_ANTENNA_ROUNDS bounds the antenna repair after the route (default 3).
source [file join [file dirname [info script]] .. common slack_summary.tcl]

if {![info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::env(ECO_HOLD_MARGIN) 10
}
set block [ord::get_db_block]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc read_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return $spef
}

# what each instance is and where, and which pins each net joins
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend members [$bterm getName]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set spef [read_extracted 5_2_route]
report_stage_slack "detailed route, extracted"

set instances_before [instance_state]
set nets_before [net_pins]

# Parasitics of the nets that the repair makes or changes come from the placement
# estimate; every other net keeps its extracted parasitics.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 20 -verbose

# Legalize the new and resized cells around the others, which are locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $instances_before $name]} {
    continue
  }
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or that touch a new, resized or moved cell, lose their
# wires and are routed again.
set instances_after [instance_state]
set changed_instances {}
dict for {name state} $instances_after {
  if {![dict exists $instances_before $name] || [dict get $instances_before $name] ne $state} {
    lappend changed_instances $name
  }
}
set nets_after [net_pins]
set reroute {}
dict for {name members} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $members} {
    dict set reroute $name 1
  }
}
foreach name $changed_instances {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed_instances] new, resized or moved cells, [dict size $reroute] nets to route again ($destroyed had wires)"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}
proc route_violations {report} {
  if {![file exists $report]} {
    utl::error FLW 930 "eco: the detailed route left no report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}
detailed_route {*}$route_args
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
for {set round 0} {$round < $rounds && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
set violations [route_violations $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
if {$violations} {
  utl::error FLW 931 "eco: the detailed route left $violations violations, listed in $::env(REPORTS_DIR)/5_3_eco_drc.rpt"
}
if {[check_antennas]} {
  utl::error FLW 932 "eco: antenna violations left after $rounds rounds of repair"
}
puts "eco: detailed route of the changed nets left no violations"

read_extracted 5_3_eco
report_stage_slack "timing ECO, extracted"
