# Engine: ECO on the detailed route's database, routed again incrementally

# The detailed route leaves what only its wires show: slew on long nets, clock leaves
# over the slew limit, a setup miss of a few ps, now and then a short. We repair them on
# the route's own extraction and route again only the nets whose pins changed. A second
# round works on the extraction of the first round's route and gives the nets that are
# still over the slew limit a stronger driver or a repeater. A third round, on the second
# round's extraction, places repeaters on the routed wire of each net still over the
# limit, and gives clock leaves still over the clock slew limit an SLVT driver.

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
proc read_extraction {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
read_extraction $::env(RESULTS_DIR)/[file rootname $::env(ROUTE_ECO_INPUT)].spef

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
# 60 ps there (runs/top-14-grid-offset.rst). The first round keeps 10% of the slew and
# capacitance limits in hand, setup 10 ps and hold 5 ps, since the timing here is the
# sign-off's own extraction. The second round keeps 5% of the slew limit, because its
# timing differs from the route's only on the nets that it changes. It leaves every
# clock net alone (see below).
set late_ps 585.0
set floor_ps 515.0
set clock_slew_ps 65.0
set slew_limit_ps 320.0
set slew_margin 10
set long_net_margin 5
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

proc record_masters {} {
  array unset ::master_before
  foreach inst [$::block getInsts] {
    set ::master_before([$inst getName]) [[$inst getMaster] getName]
  }
}
record_masters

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
set stronger [dict create BUFx2 BUFx4 BUFx3 BUFx6f BUFx4 BUFx12 BUFx4f BUFx12 BUFx5 BUFx12 BUFx6f BUFx12 \
  BUFx8 BUFx12 BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f]
proc upsize_clock_leaves {limit_ps} {
  set upsized 0
  array set upsized_inst {}
  foreach sink [core_clock_sinks] {
    set pin [lindex $sink 1]
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit_ps} {
      continue
    }
    set cell [clock_driver $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[info exists upsized_inst([$inst getName])]
        || ![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]
        || ![dict exists $::stronger $size]} {
      continue
    }
    set master [$::db findMaster "[dict get $::stronger $size]_ASAP7_75t_$vt"]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      puts "route ECO: clock leaf [get_full_name $cell] $size to [dict get $::stronger $size]\
        ([format %.1f $slew] ps at [get_full_name $pin])"
      set upsized_inst([$inst getName]) 1
      incr upsized
    }
  }
  puts "route ECO: $upsized clock leaf drivers upsized"
  return $upsized
}
set upsized [upsize_clock_leaves $clock_slew_ps]
report_stage_slack "clock ECO"

# long nets over the slew limit, for the second round
# The design-rule repair plans its buffers on its own wire model, and leaves a net alone
# where that model meets the limit. On top-15 it left 33 pins over the limit on the
# extraction, most of them routed round the band's crowded cuts: place9349 drove 97 um
# between its pins through 320 um of wire (61 fF). Each net still over the limit gets the
# smallest stronger buffer that brings it under, where its driver is a buffer, and a
# repeater halfway to its late loads where not. Repairing with the resizer instead, on
# 1,655 rerouted nets, sent many of them round the band (runs/top-16-make-rebuild.rst).
#
# The tiles' input pins count like any other: their timing views carry the kit's 320 ps
# limit (flow/score_tile/abstract.tcl), so the design-rule repair buffers their nets
# before the route, and what is left over here is repaired here. Without the limit the
# query load bus reached the far tiles with up to 1,053 ps (runs/top-19-tile-input-edges.rst).
set buffer_sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f}
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
set repeater_count 0

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [pin_slew $pin])}]
  }
  return $worst
}

proc centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc repair_slow_nets {stage} {
  set target [expr {$::slew_limit_ps * (100.0 - $::long_net_margin) / 100.0}]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]

  # violating pins by net; a driver over the limit stands for all its loads
  set violations [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $report]
  if {[llength $violations] / 2 != [regexp -all {\(VIOLATED\)} $report]
      || ([llength $violations] == 0) != ([sta::max_slew_violation_count] == 0)} {
    utl::error FLW 955 "route ECO: the slew report does not read as expected"
  }
  set loads_of [dict create]
  set net_of [dict create]
  set clock_nets 0
  set ports 0
  foreach {-> name} $violations {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      # an output port keeps the load and budget that the constraints give it
      if {[llength [get_ports -quiet $name]]} {
        incr ports
        continue
      }
      utl::error FLW 954 "route ECO: no pin $name from the slew report"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      incr clock_nets
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    } else {
      set loads [list $pin]
    }
    dict lappend loads_of [get_full_name $net] {*}$loads
    dict set net_of [get_full_name $net] $net
  }

  set upsized 0
  set repeaters 0
  dict for {net_name loads} $loads_of {
    set net [dict get $net_of $net_name]
    set loads [lsort -unique $loads]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set before [worst_slew $loads]
    set fixed 0
    if {[llength $driver] == 1} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set original [$inst getMaster]
      if {[regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} [$original getName] -> size vt]} {
        set strength [regsub -all {[^0-9]} $size {}]
        foreach candidate $::buffer_sizes {
          if {[regsub -all {[^0-9]} $candidate {}] <= $strength} {
            continue
          }
          set master [$::db findMaster ${candidate}_ASAP7_75t_$vt]
          if {$master eq "NULL"} {
            continue
          }
          $inst swapMaster $master
          if {[worst_slew [concat $driver $loads]] <= $target} {
            puts [format "route ECO: %s, %s %s to %s (%.1f to %.1f ps at %d loads)" $stage \
              [$inst getName] $size $candidate $before [worst_slew $loads] [llength $loads]]
            set fixed 1
            incr upsized
            break
          }
        }
        if {!$fixed} {
          $inst swapMaster $original
        }
      }
    }
    if {$fixed} {
      continue
    }

    # a repeater halfway from the driver to the late loads
    set db_net [sta::sta_to_db_net $net]
    if {[llength $driver] == 1} {
      lassign [centre $driver] driver_x driver_y
    } else {
      set box [[lindex [$db_net getBTerms] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lassign [centre $loads] load_x load_y
    set name slew_fix_${stage}_$::repeater_count
    incr ::repeater_count
    set repeater [odb::dbInst_create $::block $::repeater_master $name]
    $repeater setLocation [expr {round(($driver_x + $load_x) / 2.0)}] [expr {round(($driver_y + $load_y) / 2.0)}]
    $repeater setPlacementStatus PLACED
    set new_net [odb::dbNet_create $::block ${name}_net]
    [$repeater findITerm A] connect $db_net
    [$repeater findITerm Y] connect $new_net
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $new_net
    }
    puts [format "route ECO: %s, repeater %s on %s (%.1f ps at %d loads)" $stage $name $net_name $before [llength $loads]]
    incr repeaters
  }
  set_max_transition 1000000 [current_design]
  puts "route ECO: $stage, [dict size $loads_of] nets over [format %.0f $target] ps of slew ($clock_nets clock nets left to the leaf pass,\
    $ports ports left): $upsized buffers upsized, $repeaters repeaters"
  report_check_types -max_slew -violators
}

# signal slew and capacitance, setup, then hold
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
puts "route ECO: after the design-rule repair: [design_rule_counts]"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set hold_buffers [hold_fix_pass eco $hold_margin]
report_stage_slack "ECO placed, on the extraction with estimates for changed nets"
report_clock_spread "after the ECO"

# A cell swapped to another Vt keeps its footprint and pins, so its nets stay routed.
# Only new and resized cells may move while they are legalized, so every other wire
# stays valid. Every other changed cell's nets are routed again, and so are those of the
# cells that abut it in its row: with a new neighbour the router found no access point
# on an untouched flop's pin whose old wire it had to move (DRT-1231 in the first
# trial). The nets of the violations that a detailed route left are routed again too.
proc signal_nets {inst {with_clock 1}} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ($with_clock || [$net getSigType] ne "CLOCK")} {
      lappend nets $net
    }
  }
  return $nets
}

proc route_changed_nets {round drc_input grt_args neighbour_clocks} {
  set changed_insts {}
  array set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::master_before($name)] || $::master_before($name) ne [[$inst getMaster] getName]} {
      lappend changed_insts $inst
      set changed($name) 1
    }
  }
  set locked {}
  foreach inst [$::block getInsts] {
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

  array set row_cells {}
  foreach inst [$::block getInsts] {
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
    if {[info exists ::master_before($name)]} {
      set old_footprint [regsub {_ASAP7_75t_\w+$} $::master_before($name) {}]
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
        lappend nets {*}[signal_nets $neighbour $neighbour_clocks]
        incr neighbours
      }
    }
  }
  # pins without an access point in an earlier start of this stage
  set access_nets 0
  if {[info exists ::access_pins($round)]} {
    foreach pin_name $::access_pins($round) {
      set iterm [$::block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {"\\" ""} $pin_name]]
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 953 "route ECO: no pin $pin_name in the database"
      }
      set inst [$iterm getInst]
      set box [$inst getBBox]
      foreach cell $row_cells([$box yMin]) {
        lassign $cell x_min x_max neighbour
        if {$x_max >= [$box xMin] && $x_min <= [$box xMax]} {
          foreach net [signal_nets $neighbour 0] {
            lappend nets $net
            incr access_nets
          }
        }
      }
    }
  }

  set violation_nets 0
  if {$drc_input ne ""} {
    set drc_report [open $drc_input]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $drc_report]] {
      set net [$::block findNet [string map {"\\" ""} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
        incr violation_nets
      }
    }
    close $drc_report
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental {*}$grt_args -congestion_report_file $::env(REPORTS_DIR)/congestion_route_eco$round.rpt
  puts "route ECO: round $round, [llength $changed_insts] cells added or changed, [llength $nets] nets routed again:\
    those of $moved placed or resized cells and of $neighbours cells abutting them, $access_nets at pins without an access point\
    before, and $violation_nets of the detailed route's violations"

  # the flow's own detailed-route arguments
  set drc_output $::env(REPORTS_DIR)/5_route_eco${round}_drc.rpt
  set route_args [list -output_drc $drc_output -output_maze $::env(RESULTS_DIR)/maze_eco$round.log]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  # A route that stops on a pin without an access point is not started again in this
  # session: twice the second route began from the first one's state and ended with
  # violations that it could not clear (1,471 on the build of ea36290). The pin is
  # written to the list and the stage starts over, in a new session, where this round
  # also routes again the nets of the pin's cell and of the cells abutting it
  # (route_eco_restart.sh). Should the route end with violations left, the nets that
  # they name are taken up and routed again in this session, at most three attempts.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args -verbose 1} error]
    set route_log [utl::teeStringEnd]
    if {$failed} {
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
      if {![llength $pins]} {
        utl::error FLW 952 "route ECO: detailed route of round $round failed: $error"
      }
      set stream [open $::access_pins_file a]
      foreach {-> pin_name} $pins {
        if {[info exists ::access_pins($round)] && $pin_name in $::access_pins($round)} {
          utl::error FLW 952 "route ECO: detailed route of round $round found no access point on $pin_name again"
        }
        puts $stream "$round $pin_name"
      }
      close $stream
      utl::error FLW 959 "route ECO: round $round, no access point on [join [lmap {-> pin_name} $pins {set pin_name}] {, }];\
        the stage starts again with its nets and those of its neighbours routed again"
    }

    set report [open $drc_output]
    set drc_text [read $report]
    close $report
    set markers [regexp -all -line {^\s*violation type:} $drc_text]
    if {!$markers} {
      break
    }
    if {$attempt >= 3 || ![regexp {net:\S+} $drc_text]} {
      write_db $::env(RESULTS_DIR)/5_2_route_eco_violations.odb
      utl::error FLW 951 "route ECO: the detailed route of round $round left $markers violations ([file tail $drc_output]);\
        the database is kept as 5_2_route_eco_violations.odb"
    }
    set retry_nets {}
    foreach {-> name} [regexp -all -inline {net:(\S+)} $drc_text] {
      set net [$::block findNet [string map {"\\" ""} $name]]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend retry_nets $net
      }
    }
    puts "route ECO: round $round, attempt $attempt left $markers violations, their nets routed again"
    foreach net [lsort -unique $retry_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }

  puts "route ECO: round $round, detailed route left no violation"
}

# pins without an access point in an earlier start of this stage, by round
set access_pins_file $::env(RESULTS_DIR)/5_2_route_eco_pins.txt
array set access_pins {}
if {[file exists $access_pins_file]} {
  set stream [open $access_pins_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\d+) (\S+)$} $line -> listed_round listed_pin]} {
      lappend access_pins($listed_round) $listed_pin
    } elseif {$line ne ""} {
      utl::error FLW 960 "route ECO: [file tail $access_pins_file] has a line that does not read as a round and a pin: $line"
    }
  }
  close $stream
}

route_changed_nets 1 $::env(ROUTE_ECO_DRC_INPUT) {} 1
puts "route ECO: round 1 made $swapped late clock cells and $tile_swapped tile branch cells SLVT, upsized $repeaters_upsized clock\
  repeaters and $upsized clock leaf drivers, and added $hold_buffers hold buffers"

# second round, on the first round's extraction
# The extraction runs in a session of its own (route_extract.tcl), because it drops
# the router's patches from the database of its session.
set first_round [file rootname $::env(ROUTE_ECO_OUTPUT)]_1
write_db $::env(RESULTS_DIR)/$first_round.odb
set eco_input $::env(ROUTE_ECO_INPUT)
set ::env(ROUTE_ECO_INPUT) $first_round.odb
exec {*}$::env(OPENROAD_CMD) -no_splash [file join [file dirname [info script]] route_extract.tcl] \
  >& $::env(LOG_DIR)/5_2_route_eco_extract.log
set ::env(ROUTE_ECO_INPUT) $eco_input
read_extraction $::env(RESULTS_DIR)/$first_round.spef
report_stage_slack "round 1 routed, extracted"
puts "route ECO: round 1 routed, design-rule violations: [design_rule_counts]"
report_clock_spread "round 1 routed"

record_masters
global_route -start_incremental
repair_slow_nets eco2
puts "route ECO: round 2, after the long nets: [design_rule_counts]"
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
set hold_buffers [hold_fix_pass eco2 $hold_margin]
report_stage_slack "round 2 placed, on the extraction with estimates for changed nets"
report_clock_spread "after round 2"
# The global route counts the band's detailed wires against capacities that keep a
# share back, so it can find overflow there that its maze passes don't clear: with
# 1,655 nets its 50 passes had not ended after 13 minutes. Ten passes are allowed, and
# what is left goes to the detailed route, which must end clean. The clock nets of the
# cells that abut a changed cell stay as they are. The first version of this round also
# upsized the leaf drivers over 60 ps at SS and routed those nets again; one leaf then
# had 92 ps of slew at TT and a P port register arrived 50.6 ps after the mean, over the
# port skew limit (runs/top-16-make-rebuild.rst). Which of the two moved them was not
# looked into.
route_changed_nets 2 "" {-congestion_iterations 10 -allow_congestion} 0
puts "route ECO: round 2 added $hold_buffers hold buffers"


# third round, on the second round's extraction
# The second round puts its repeater halfway between a slow net's driver and the centre
# of its late loads. For most of the 19 pins that it left on top-17 that point lay inside
# a tile, so legalization moved the repeater next to its loads and the long wire stayed
# on one side of it: tile_6__score_out_data_158_driver runs about 175 um along the north
# strip, down a channel and east into the band. This round reads each slow net's routed
# wire as a graph, takes the path from the driver to the slowest load, and places a
# repeater where that path is half done (at a third and two thirds on paths over
# 150 um). The loads beyond that point move to the repeater's net. On top-17's route this
# took the signal slew from 19 pins to none (runs/top-17-clean-signoff.rst).
set second_round [file rootname $::env(ROUTE_ECO_OUTPUT)]_2
write_db $::env(RESULTS_DIR)/$second_round.odb
set ::env(ROUTE_ECO_INPUT) $second_round.odb
exec {*}$::env(OPENROAD_CMD) -no_splash [file join [file dirname [info script]] route_extract.tcl] \
  >& $::env(LOG_DIR)/5_2_route_eco2_extract.log
set ::env(ROUTE_ECO_INPUT) $eco_input
read_extraction $::env(RESULTS_DIR)/$second_round.spef
report_stage_slack "round 2 routed, extracted"
puts "route ECO: round 2 routed, design-rule violations: [design_rule_counts]"
report_clock_spread "round 2 routed"

# The routed wire as a graph: nodes are the points of the wire's paths, keyed by x and y
# (a via joins two layers at one point), edges are the segments between them with their
# length. A path that starts inside another path's segment splits it.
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

  # The router joins some pieces by overlapping shapes rather than at a common point
  # (on the routed tile, two M3 segments 36 nm apart), so the parts of the graph are
  # bridged, each time at the closest pair of points, until it is one piece.
  while {1} {
    set nodes [dict keys $graph]
    set reached [dict create [lindex $nodes 0] 1]
    set frontier [list [lindex $nodes 0]]
    while {[llength $frontier]} {
      set next_frontier {}
      foreach node $frontier {
        foreach edge [dict get $graph $node] {
          set next [lindex $edge 0]
          if {![dict exists $reached $next]} {
            dict set reached $next 1
            lappend next_frontier $next
          }
        }
      }
      set frontier $next_frontier
    }
    if {[dict size $reached] == [llength $nodes]} {
      return $graph
    }
    set best_length inf
    foreach inside [dict keys $reached] {
      lassign $inside xa ya
      foreach outside $nodes {
        if {[dict exists $reached $outside]} {
          continue
        }
        lassign $outside xb yb
        set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
        if {$length < $best_length} {
          set best_length $length
          set bridge [list $inside $outside]
        }
      }
    }
    lassign $bridge inside outside
    dict lappend graph $inside [list $outside $best_length]
    dict lappend graph $outside [list $inside $best_length]
  }
}

proc nearest_node {graph x y} {
  set best ""
  set best_distance inf
  foreach node [dict keys $graph] {
    lassign $node node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# shortest distances and predecessors from one node (Dijkstra, small graphs)
proc shortest_paths {graph source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [list $source]
  set done [dict create]
  while {[llength $open]} {
    set best ""
    set best_distance inf
    foreach node $open {
      if {[dict get $distance $node] < $best_distance} {
        set best $node
        set best_distance [dict get $distance $node]
      }
    }
    set open [lsearch -all -inline -exact -not $open $best]
    dict set done $best 1
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set through [expr {$best_distance + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $through
        dict set previous $next $best
      }
    }
  }
  return [list $distance $previous]
}

proc pin_point {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point at a given distance from the driver on the path to a node, and the node just
# beyond it; the loads whose path from the driver runs through that node move to the
# repeater.
proc point_on_path {previous target along distance} {
  set node $target
  while {[dict exists $previous $node]} {
    set back [dict get $previous $node]
    if {[dict get $distance $back] <= $along} {
      lassign $back xa ya
      lassign $node xb yb
      set step [expr {$along - [dict get $distance $back]}]
      set x [expr {$xa + ($xb > $xa ? $step : ($xb < $xa ? -$step : 0))}]
      set y [expr {$ya + ($yb > $ya ? $step : ($yb < $ya ? -$step : 0))}]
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

# Signal nets with a pin over 95% of the slew limit. Tile input pins are left out unless
# asked for (the trial of flow/attn_engine/tile_pin_slew_trial.tcl asked for them alone,
# on views without their limit).
proc slow_signal_nets {with_tile_pins} {
  set target [expr {$::slew_limit_ps * (100.0 - $::long_net_margin) / 100.0}]
  set_max_transition $target [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set_max_transition 1000000 [current_design]
  set violations [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)$} $report]
  if {[llength $violations] / 2 != [regexp -all {\(VIOLATED\)} $report]} {
    utl::error FLW 956 "route ECO: the slew report does not read as expected"
  }
  set nets [dict create]
  foreach {-> name} $violations {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    if {!$with_tile_pins && [get_property $pin direction] ne "output" && [is_tile_pin $pin]} {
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

proc repair_slow_paths {stage with_tile_pins} {
  set dbu [$::block getDbUnitsPerMicron]
  set repeaters 0
  set ::path_repeater_points [dict create]
  dict for {net_name net} [slow_signal_nets $with_tile_pins] {
    set db_net [sta::sta_to_db_net $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set wire [$db_net getWire]
    if {[llength $driver] != 1 || $wire eq "NULL"} {
      puts "route ECO: $stage, $net_name left alone: [llength $driver] drivers, wire $wire"
      continue
    }
    set graph [wire_graph $wire]
    lassign [shortest_paths $graph [nearest_node $graph {*}[pin_point $driver]]] distance previous
    set worst ""
    set worst_slew 0.0
    foreach load $loads {
      if {[pin_slew $load] > $worst_slew} {
        set worst $load
        set worst_slew [pin_slew $load]
      }
    }
    if {$worst eq ""} {
      puts "route ECO: $stage, $net_name left alone: no load pin with a slew"
      continue
    }
    set far [nearest_node $graph {*}[pin_point $worst]]
    set length [dict get $distance $far]
    # a short path has no wire for a repeater to take off
    if {$length < $::shortest_path_um * $dbu} {
      puts [format "route ECO: %s, %s left alone: %.1f um from the driver to %s" $stage $net_name \
        [expr {double($length) / $dbu}] [get_full_name $worst]]
      continue
    }
    set count [expr {$length > $::two_repeaters_um * $dbu ? 2 : 1}]
    set source_net $db_net
    set source_loads $loads
    puts [format "route ECO: %s, %s, %.1f um from the driver to %s (%.1f ps), %d repeaters" $stage \
      $net_name [expr {double($length) / $dbu}] [get_full_name $worst] $worst_slew $count]
    for {set k 1} {$k <= $count} {incr k} {
      set at [point_on_path $previous $far [expr {$length * $k / ($count + 1)}] $distance]
      if {![llength $at]} {
        utl::error FLW 957 "route ECO: no point on the routed path of $net_name"
      }
      lassign $at x y beyond
      set moving {}
      foreach load $source_loads {
        if {[on_path_through $previous [nearest_node $graph {*}[pin_point $load]] $beyond]} {
          lappend moving $load
        }
      }
      set name slew_fix_${stage}_$::repeater_count
      incr ::repeater_count
      incr repeaters
      set repeater [odb::dbInst_create $::block $::repeater_master $name]
      $repeater setLocation [expr {int($x)}] [expr {int($y)}]
      $repeater setPlacementStatus PLACED
      dict set ::path_repeater_points $name [list $x $y]
      set new_net [odb::dbNet_create $::block ${name}_net]
      [$repeater findITerm A] connect $source_net
      [$repeater findITerm Y] connect $new_net
      foreach load $moving {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $new_net
      }
      puts [format "route ECO: %s,   %s at (%.1f, %.1f) um drives %d of %d loads" $stage $name \
        [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $moving] [llength $source_loads]]
      set source_net $new_net
      set source_loads $moving
    }
  }
  return $repeaters
}

set two_repeaters_um 150.0
set shortest_path_um 20.0
record_masters
global_route -start_incremental
set path_repeaters [repair_slow_paths eco3 1]
puts "route ECO: round 3, $path_repeaters repeaters on the routed paths"

# clock leaves still over the clock slew limit
# Round 1 gave them a stronger driver, and what is left is mostly wire: the leaf of
# intake.write_address[7] stayed at 61.4 ps at TT behind a BUFx12 on top-17. The SLVT
# cell of the same footprint drives the same wire harder, and no wire changes. Its sinks
# then arrive a little earlier, so the swap is undone where a sink would come before the
# top's earliest register, or a register on a port path would come more than 40 ps
# from the mean arrival of the top's registers, against the 50 ps of the port skew limit.
set port_registers [dict create]
set data_inputs [get_ports -quiet -filter "direction == input" {fill_* desc_* stat_*}]
set data_outputs [get_ports -quiet -filter "direction == output" {fill_* desc_* stat_* p_*}]
if {![llength $data_inputs] || ![llength $data_outputs]} {
  utl::error FLW 958 "route ECO: no fill, descriptor, P or statistics ports"
}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
lassign [clock_means] top_mean tile_mean
set earliest_top_ps inf
foreach sink [core_clock_sinks] {
  if {![is_tile_pin [lindex $sink 1]]} {
    set earliest_top_ps [lindex $sink 0]
    break
  }
}
puts [format "route ECO: round 3, %d registers on port paths, mean arrival of the top's registers %.1f ps, earliest %.1f ps" \
  [dict size $port_registers] $top_mean $earliest_top_ps]

set leaves_swapped 0
array set leaf_seen {}
foreach sink [core_clock_sinks] {
  set pin [lindex $sink 1]
  set slew [pin_slew $pin]
  if {$slew <= $clock_slew_ps} {
    continue
  }
  set cell [clock_driver $pin]
  if {$cell eq "" || [info exists leaf_seen([get_full_name $cell])]} {
    continue
  }
  set leaf_seen([get_full_name $cell]) 1
  set inst [sta::sta_to_db_inst $cell]
  set original [$inst getMaster]
  if {![to_slvt $cell]} {
    puts "route ECO: round 3, clock leaf [get_full_name $cell] ([$original getName]) has no faster cell, [format %.1f $slew] ps at [get_full_name $pin]"
    continue
  }
  set leaf_sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
    -filter "direction == input"]
  set keep 1
  foreach leaf_sink $leaf_sinks {
    set arrival [get_property $leaf_sink arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set register [get_full_name [get_cells -of_objects $leaf_sink]]
    if {$arrival < $earliest_top_ps
        || ([dict exists $port_registers $register] && abs($arrival - $top_mean) > 40.0)} {
      set keep 0
      puts [format "route ECO: round 3, clock leaf %s kept as it was: %s would arrive at %.1f ps" \
        [get_full_name $cell] [get_full_name $leaf_sink] $arrival]
      break
    }
  }
  if {!$keep} {
    $inst swapMaster $original
    continue
  }
  puts [format "route ECO: round 3, clock leaf %s %s to SLVT, %.1f to %.1f ps at %s" [get_full_name $cell] \
    [$original getName] $slew [pin_slew $pin] [get_full_name $pin]]
  incr leaves_swapped
}
set hold_buffers [hold_fix_pass eco3 $hold_margin]
report_stage_slack "round 3 placed, on the extraction with estimates for changed nets"
report_clock_spread "after round 3"

# legalized by route_changed_nets; how far each repeater moved from its point
route_changed_nets 3 "" {-congestion_iterations 10 -allow_congestion} 0
dict for {name point} $path_repeater_points {
  set box [[$block findInst $name] getBBox]
  lassign $point x y
  puts [format "route ECO: round 3, %s legalized %.1f um from its point" $name \
    [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double([$block getDbUnitsPerMicron])}]]
}
puts "route ECO: round 3 added $path_repeaters repeaters on routed paths and $hold_buffers hold buffers, and made\
  $leaves_swapped clock leaf drivers SLVT"

write_db $::env(RESULTS_DIR)/$::env(ROUTE_ECO_OUTPUT)
