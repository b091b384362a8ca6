# Engine: trial of a third route ECO round for signal slew, on the route ECO's database
#
# A trial outside make (flow/trials.mk, target top-slew-eco-trial). The second round of
# route_eco.tcl puts one repeater halfway between a slow net's driver and the centre of
# its late loads. On top-16 that point lay inside a tile for most of the 18 pins left
# over the slew limit, so legalization moved the repeater next to its loads or into a
# channel and the long wire stayed on one side of it: tile_6__score_out_data_158_driver
# runs about 175 um along the north strip, down the channel at x = 201.5 um and east into
# the band, and its repeater stood at (255, 137), beside the loads.
#
# This round places the repeater on the routed wire itself: it reads the net's detailed
# route as a graph, takes the path from the driver to the slowest load, and places the
# repeater where that path is half done (a third and two thirds for paths over 150 um).
# The loads beyond that point move to the repeater's net. The nets are then routed
# again, incrementally, with the procedures of route_eco.tcl. The result is extracted
# in a session of its own and reported: slew, setup and hold on the trial's own
# extraction at SS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_INPUT) 3_place.sdc
source [file join [file dirname [info script]] .. common slack_summary.tcl]

# route_eco.tcl's procedures, without running its rounds: every top-level command of
# that file that defines a procedure is evaluated here, and nothing else.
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
foreach needed {read_extraction is_tile_pin record_masters pin_slew worst_slew signal_nets route_changed_nets} {
  if {[info procs $needed] eq ""} {
    utl::error FLW 960 "slew ECO trial: no procedure $needed in route_eco.tcl"
  }
}

set_dont_use $::env(DONT_USE_CELLS)
read_extraction $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_INPUT)].spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit_ps 320.0
set long_net_margin 5
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
set two_repeaters_um 150.0

report_stage_slack "trial input, extracted"
puts "slew ECO trial: input: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"

# The routed wire as a graph: nodes are the points of the wire's paths, keyed by x and
# y (a via joins two layers at one point), edges are the segments between them with
# their Manhattan length. A path that starts inside another path's segment splits it.
proc wire_graph {wire} {
  set segments {}
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    set point [$path cget -point]
    set from [list [$point getX] [$point getY]]
    while {[$itr getNextShape $shape]} {
      set point [$shape cget -point]
      set to [list [$point getX] [$point getY]]
      if {$to ne $from} {
        lappend segments [list {*}$from {*}$to]
      }
      set from $to
    }
  }
  set points {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    lappend points "$x1 $y1" "$x2 $y2"
  }
  set points [lsort -unique $points]
  set graph [dict create]
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on {}
    foreach point $points {
      lassign $point x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set on [lsort -real -index 0 $on]
    for {set i 1} {$i < [llength $on]} {incr i} {
      lassign [lindex $on [expr {$i - 1}]] d0 xa ya
      lassign [lindex $on $i] d1 xb yb
      if {$d1 > $d0} {
        dict lappend graph "$xa $ya" [list "$xb $yb" [expr {$d1 - $d0}]]
        dict lappend graph "$xb $yb" [list "$xa $ya" [expr {$d1 - $d0}]]
      }
    }
  }
  return $graph
}

proc nearest_node {graph x y} {
  set best ""
  set best_d inf
  foreach node [dict keys $graph] {
    lassign $node nx ny
    set d [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$d < $best_d} {
      set best $node
      set best_d $d
    }
  }
  return $best
}

# shortest distances and predecessors from one node (Dijkstra, small graphs)
proc shortest {graph source} {
  set dist [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    set best_d inf
    foreach node $open {
      if {[dict get $dist $node] < $best_d} {
        set best $node
        set best_d [dict get $dist $node]
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set d [expr {$best_d + $length}]
      if {![dict exists $dist $next] || $d < [dict get $dist $next]} {
        if {![dict exists $dist $next]} {
          lappend open $next
        }
        dict set dist $next $d
        dict set previous $next $best
      }
    }
  }
  return [list $dist $previous]
}

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point at a given distance from the driver on the path to a node, and the node
# just beyond it; loads whose path from the driver runs through that node move to the
# repeater.
proc point_on_path {previous target distance dist} {
  set node $target
  while {[dict exists $previous $node]} {
    set back [dict get $previous $node]
    if {[dict get $dist $back] <= $distance} {
      lassign $back xa ya
      lassign $node xb yb
      set t [expr {$distance - [dict get $dist $back]}]
      set x [expr {$xa + ($xb > $xa ? $t : ($xb < $xa ? -$t : 0))}]
      set y [expr {$ya + ($yb > $ya ? $t : ($yb < $ya ? -$t : 0))}]
      return [list $x $y $node]
    }
    set node $back
  }
  return {}
}

proc on_path_through {previous node through} {
  while {1} {
    if {$node eq $through} {
      return 1
    }
    if {![dict exists $previous $node]} {
      return 0
    }
    set node [dict get $previous $node]
  }
}

proc slow_nets {} {
  set target [expr {$::slew_limit_ps * (100.0 - $::long_net_margin) / 100.0}]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 1000000 [current_design]
  set violations [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $report]
  if {[llength $violations] / 2 != [regexp -all {\(VIOLATED\)} $report]} {
    utl::error FLW 961 "slew ECO trial: the slew report does not read as expected"
  }
  set nets [dict create]
  foreach {-> name} $violations {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {[get_property $pin direction] ne "output" && [is_tile_pin $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# the global route's layers and capacities, as in the flow's own global route
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
record_masters
global_route -start_incremental
set repeaters 0
set placed_at {}
dict for {net_name net} [slow_nets] {
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set wire [$db_net getWire]
  if {[llength $driver] != 1 || $wire eq "NULL"} {
    puts "slew ECO trial: $net_name left alone: [llength $driver] drivers, wire $wire"
    continue
  }
  set graph [wire_graph $wire]
  lassign [shortest $graph [nearest_node $graph {*}[pin_point $driver]]] dist previous
  set worst ""
  set worst_slew 0.0
  foreach load $loads {
    if {[pin_slew $load] > $worst_slew} {
      set worst $load
      set worst_slew [pin_slew $load]
    }
  }
  set far [nearest_node $graph {*}[pin_point $worst]]
  set length [dict get $dist $far]
  set count [expr {$length > $::two_repeaters_um * $::dbu ? 2 : 1}]
  set source_net $db_net
  set source_loads $loads
  puts [format "slew ECO trial: %s, %.1f um from the driver to %s (%.1f ps), %d repeaters" \
    $net_name [expr {double($length) / $::dbu}] [get_full_name $worst] $worst_slew $count]
  for {set k 1} {$k <= $count} {incr k} {
    set at [point_on_path $previous $far [expr {$length * $k / ($count + 1)}] $dist]
    if {![llength $at]} {
      utl::error FLW 962 "slew ECO trial: no point on the path of $net_name"
    }
    lassign $at x y beyond
    set moving {}
    foreach load $source_loads {
      if {[on_path_through $previous [nearest_node $graph {*}[pin_point $load]] $beyond]} {
        lappend moving $load
      }
    }
    set name slew_fix_eco3_$::repeaters
    incr ::repeaters
    set repeater [odb::dbInst_create $::block $::repeater_master $name]
    $repeater setLocation [expr {int($x)}] [expr {int($y)}]
    $repeater setPlacementStatus PLACED
    dict set ::placed_at $name [list $x $y]
    set new_net [odb::dbNet_create $::block ${name}_net]
    [$repeater findITerm A] connect $source_net
    [$repeater findITerm Y] connect $new_net
    foreach load $moving {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "slew ECO trial:   %s at (%.1f, %.1f) um drives %d of %d loads" $name \
      [expr {$x / $::dbu}] [expr {$y / $::dbu}] [llength $moving] [llength $source_loads]]
    set source_net $new_net
    set source_loads $moving
  }
}
puts "slew ECO trial: $repeaters repeaters on the routed paths"

# Legalized by route_changed_nets; how far each repeater moved from its point
route_changed_nets 3 "" {-congestion_iterations 10 -allow_congestion} 0
dict for {name point} $placed_at {
  set box [[$block findInst $name] getBBox]
  lassign $point x y
  puts [format "slew ECO trial: %s legalized %.1f um from its point" $name \
    [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]]
}

set output [file rootname $::env(ROUTE_ECO_INPUT)]_slew3
write_db $::env(RESULTS_DIR)/$output.odb
set ::env(ROUTE_ECO_INPUT) $output.odb
exec {*}$::env(OPENROAD_CMD) -no_splash [file join [file dirname [info script]] route_extract.tcl] \
  >& $::env(LOG_DIR)/5_2_route_slew3_extract.log
read_extraction $::env(RESULTS_DIR)/$output.spef
report_stage_slack "trial output, extracted"
puts "slew ECO trial: output: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
report_check_types -max_slew -violators
