# Engine: ECO on the detailed route's database, routed again incrementally

# The detailed route leaves what only its wires show: slew on long nets, clock leaves
# over the slew limit, a setup miss of a few ps, now and then a short. We repair them on
# the route's own extraction and route again only the nets whose pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_INPUT) 3_place.sdc
source [file join [file dirname [info script]] .. common slack_summary.tcl]
set ::env(HOLD_FIX_PASSES) 0
source [file join [file dirname [info script]] hold_fix.tcl]

# The flow's stages set the cells that the repairs may not use themselves, so this one
# does too; without it the design-rule repair drove a 43 fF wire with HB1xp67.
set_dont_use $::env(DONT_USE_CELLS)

# The nets that the repairs make or split are timed without wires (EST-0027): the
# resizer refuses placement estimates beside an extraction (EST-0104).
set spef $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_INPUT)].spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Port budgets count from the clock tree's mean arrival, which the constraints measure
# when they are read, so they are read once the parasitics are in, as sign-off reads
# them. The placement's constraints are loaded first, because they have no input delay
# with a reference pin: OpenSTA can't replace such a delay, which the later
# constraints of the flow have.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]

# A clock branch is late when its latest sink is over 585 ps at SS, 10 ps inside the
# insertion limit of 595 ps. It may be made faster only when its earliest sink is over
# 515 ps, since the top's earliest registers arrive at about 497 ps and the skew limit
# is 100 ps. Clock slew over 65 ps at SS was about 55 ps at TT, against the limit of
# 60 ps there (runs/top-14-grid-offset.rst). Slew and capacitance keep 10% in hand,
# setup 10 ps and hold 5 ps, since the timing here is the sign-off's own extraction.
set late_ps 585.0
set floor_ps 515.0
set clock_slew_ps 65.0
set slew_margin 10
set setup_margin 10.0
set hold_margin 5.0

proc design_rule_counts {} {
  return "slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

proc core_clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend sinks [list $arrival $pin]
    }
  }
  return [lsort -real -index 0 $sinks]
}

# the driving cell of a clock pin's net, or "" at the clock port
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/(A|CLK)$} [get_full_name $pin]]} {
      return $pin
    }
  }
  return ""
}

proc is_tile_pin {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "score_tile"}]
}

proc report_clock_spread {stage} {
  set top_sinks {}
  foreach sink [core_clock_sinks] {
    if {![is_tile_pin [lindex $sink 1]]} {
      lappend top_sinks $sink
    }
  }
  set late 0
  foreach sink $top_sinks {
    if {[lindex $sink 0] > $::late_ps} {
      incr late
    }
  }
  puts [format "route ECO: %s, top registers and macros at %.1f to %.1f ps (%s), %d later than %s ps" $stage \
    [lindex $top_sinks 0 0] [lindex $top_sinks end 0] [get_full_name [lindex $top_sinks end 1]] $late $::late_ps]
}

report_stage_slack "routed, before the ECO"
puts "route ECO: before, design-rule violations: [design_rule_counts]"
report_clock_spread "before"

array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

# the global route's layers and capacities, as in the flow's own global route
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# late clock branches to SLVT
# A clock buffer or gate whose sinks all arrive late goes to the SLVT cell of the same
# footprint, which takes about 20 ps from the latest registers without touching a wire.
proc to_slvt {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {![regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
    return 0
  }
  set faster_master [$::db findMaster $faster]
  if {$faster_master eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster_master
  return 1
}

array set earliest_below {}
array set latest_below {}
array set clocks_top {}
array set clock_cell {}
foreach sink [core_clock_sinks] {
  lassign $sink arrival pin
  set tile_pin [is_tile_pin $pin]
  set cell [clock_driver $pin]
  while {$cell ne ""} {
    set name [get_full_name $cell]
    set clock_cell($name) $cell
    if {![info exists earliest_below($name)] || $arrival < $earliest_below($name)} {
      set earliest_below($name) $arrival
    }
    if {![info exists latest_below($name)] || $arrival > $latest_below($name)} {
      set latest_below($name) $arrival
    }
    if {!$tile_pin} {
      set clocks_top($name) 1
    }
    set input [clock_input $cell]
    if {$input eq ""} {
      break
    }
    set cell [clock_driver $input]
  }
}
set swapped 0
foreach name [lsort [array names clock_cell]] {
  if {$latest_below($name) > $late_ps && $earliest_below($name) > $floor_ps} {
    incr swapped [to_slvt $clock_cell($name)]
  }
}
puts "route ECO: $swapped clock buffers and gates of late branches to SLVT"
report_clock_spread "late branches in SLVT"

# design-rule repeaters ahead of a sink that is still late
# They get the strongest buffer of their Vt. Taken out instead, they left the leaf buffer
# driving 55 um of wire to a P port register with 72 ps of slew at TT.
set repeaters_upsized 0
foreach sink [core_clock_sinks] {
  lassign $sink arrival pin
  if {$arrival <= $late_ps} {
    continue
  }
  set cell [clock_driver $pin]
  while {$cell ne "" && [regexp {^(wire|max_length)\d+$} [get_full_name $cell]]} {
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^BUFx\w+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      set strongest [$db findMaster BUFx12f_ASAP7_75t_$vt]
      if {$strongest ne "NULL" && [[$inst getMaster] getName] ne [$strongest getName]} {
        $inst swapMaster $strongest
        puts "route ECO: clock repeater [get_full_name $cell] to BUFx12f ahead of [get_full_name $pin] ([format %.1f $arrival] ps)"
        incr repeaters_upsized
      }
    }
    set cell [clock_driver [clock_input $cell]]
  }
}
report_clock_spread "late repeaters upsized"

# tile branch
# A tile's registers arrive at its clock pin plus the tile's own mean insertion. Flat
# timing counts the port budgets from the mean over all registers, the tiles' included,
# and sign-off at the top from the top's own registers, so the two means must agree.
# On routed top-14 the tiles' came 27 ps after the top's (runs/top-14-grid-offset.rst).
# When they differ by more than 10 ps, every buffer that clocks tile pins alone goes to
# SLVT, which took 26 ps from the tile clock pins there.
set stream [open $::env(TILE_CLOCK_INSERTION)]
set tile_insertion [lindex [read $stream] 1]
close $stream
proc clock_means {} {
  set top_sum 0.0
  set top_count 0
  set tile_sum 0.0
  set tile_count 0
  foreach sink [core_clock_sinks] {
    lassign $sink arrival pin
    if {[is_tile_pin $pin]} {
      set tile_sum [expr {$tile_sum + $arrival + $::tile_insertion}]
      incr tile_count
    } else {
      set top_sum [expr {$top_sum + $arrival}]
      incr top_count
    }
  }
  return [list [expr {$top_sum / $top_count}] [expr {$tile_sum / $tile_count}]]
}
lassign [clock_means] top_mean tile_mean
puts [format "route ECO: mean arrival of the top's registers %.1f ps, of the tiles' registers %.1f ps" $top_mean $tile_mean]
set tile_swapped 0
if {$tile_mean - $top_mean > 10.0} {
  foreach name [lsort [array names clock_cell]] {
    if {![info exists clocks_top($name)]} {
      incr tile_swapped [to_slvt $clock_cell($name)]
    }
  }
  lassign [clock_means] top_mean tile_mean
  puts [format "route ECO: %d tile branch buffers to SLVT, mean arrival of the top's registers %.1f ps, of the tiles' registers %.1f ps" \
    $tile_swapped $top_mean $tile_mean]
}

# clock leaves over the slew limit
set upsized 0
set stronger [dict create BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx12 BUFx4f BUFx12 BUFx5 BUFx12 BUFx6f BUFx12 \
  BUFx8 BUFx12 BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f]
array set upsized_inst {}
foreach sink [core_clock_sinks] {
  set pin [lindex $sink 1]
  set slew [get_property $pin slew_max_rise]
  if {$slew <= $clock_slew_ps} {
    continue
  }
  set cell [clock_driver $pin]
  if {$cell eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[info exists upsized_inst([$inst getName])]
      || ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]
      || ![dict exists $stronger $size]} {
    continue
  }
  set master [$db findMaster "[dict get $stronger $size]_ASAP7_75t_$vt"]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    puts "route ECO: clock leaf [get_full_name $cell] $size to [dict get $stronger $size]\
      ([format %.1f $slew] ps at [get_full_name $pin])"
    set upsized_inst([$inst getName]) 1
    incr upsized
  }
}
puts "route ECO: $upsized clock leaf drivers upsized"
report_stage_slack "clock ECO"

# signal slew and capacitance, setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
puts "route ECO: after the design-rule repair: [design_rule_counts]"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set hold_buffers [hold_fix_pass eco $hold_margin]
report_stage_slack "ECO placed, on the extraction with estimates for changed nets"
report_clock_spread "after the ECO"

# Only new and resized cells may move while they are legalized, so every other wire
# stays valid.
set changed_insts {}
array set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
    set changed($name) 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists changed([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A cell swapped to another Vt keeps its footprint and pins, so its nets stay routed.
# Every other changed cell's nets are routed again, and so are those of the cells that
# abut it in its row: with a new neighbour the router found no access point on an
# untouched flop's pin whose old wire it had to move (DRT-1231 in the first trial).
# The nets of the violations that the detailed route left are routed again too.
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

array set row_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}
set nets {}
set moved 0
set neighbours 0
foreach inst $changed_insts {
  set name [$inst getName]
  if {[info exists master_before($name)]} {
    set old_footprint [regsub {_ASAP7_75t_\w+$} $master_before($name) {}]
    set new_footprint [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    if {$old_footprint eq $new_footprint} {
      continue
    }
  }
  incr moved
  lappend nets {*}[signal_nets $inst]
  set box [$inst getBBox]
  foreach cell $row_cells([$box yMin]) {
    lassign $cell x_min x_max neighbour
    if {$neighbour ne $inst && $x_max >= [$box xMin] && $x_min <= [$box xMax]} {
      lappend nets {*}[signal_nets $neighbour]
      incr neighbours
    }
  }
}
set violation_nets 0
set drc_report [open $::env(ROUTE_ECO_DRC_INPUT)]
foreach {-> name} [regexp -all -inline {net:(\S+)} [read $drc_report]] {
  set net [$block findNet [string map {"\\" ""} $name]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
    incr violation_nets
  }
}
close $drc_report
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco.rpt
puts "route ECO: [llength $changed_insts] cells added or changed ($swapped late clock cells and $tile_swapped tile branch cells to SLVT,\
  $repeaters_upsized clock repeaters upsized, $upsized clock leaf drivers upsized, $hold_buffers hold buffers),\
  [llength $nets] nets routed again: those of $moved placed or resized cells and of $neighbours cells abutting them,\
  and $violation_nets of the detailed route's violations"

# the flow's own detailed-route arguments
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# Should the router still find a pin without an access point, that pin's net is routed
# again as well, and the route starts over (at most three times).
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args -verbose 1} error]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $attempt >= 3} {
    utl::error FLW 952 "route ECO: detailed route failed: $error"
  }
  foreach {-> pin_name} $pins {
    set iterm [$block findITerm [string map {"\\" ""} $pin_name]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 953 "route ECO: no pin $pin_name in the database"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route ECO: no access point on $pin_name, its net is routed again"
  }
}

# no violation may be left
set report [open $::env(REPORTS_DIR)/5_route_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$markers} {
  write_db $::env(RESULTS_DIR)/5_2_route_eco_violations.odb
  utl::error FLW 951 "route ECO: the detailed route left $markers violations (5_route_eco_drc.rpt); the database is kept as 5_2_route_eco_violations.odb"
}
puts "route ECO: detailed route left no violation"
write_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_OUTPUT)
