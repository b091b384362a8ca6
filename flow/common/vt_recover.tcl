# Leakage recovery on a routed level: cells move to a higher Vt of the same
# footprint (SLVT to LVT to RVT) wherever setup and hold stay met with the
# flow's margins, in func and shift at SS and FF. Cells keep their places and
# every wire stays, so only the masters change.

foreach name {VT_RECOVER_DB VT_RECOVER_SPEF VT_RECOVER_SDC VT_RECOVER_OUT VT_RECOVER_REPORT
              SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "vt_recover: $name is not set"
    exit 1
  }
}
foreach name {VT_RECOVER_DB VT_RECOVER_SPEF VT_RECOVER_SDC} {
  if {![file exists $::env($name)]} {
    puts "vt_recover: $name names $::env($name), which is missing"
    exit 1
  }
}
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin $::env(HOLD_SLACK_MARGIN)
set started [clock seconds]

source [file join [file dirname [info script]] vt_scenes.tcl]

# design at SS and FF in both modes
set corners [dict create \
  SS [concat [vt_kit_libraries SS] [vt_macro_libraries VT_MACRO_LIBS_SS]] \
  FF [concat [vt_kit_libraries FF] [vt_macro_libraries VT_MACRO_LIBS_FF]]]
vt_read_design $corners $::env(VT_RECOVER_DB) $::env(VT_RECOVER_SPEF)
# Sign-off's two modes, and the flow's own constraints where they differ, so
# that the flow's reports keep their margins too (the tile's flow times scan_en
# at the functional clock, where sign-off holds it constant).
set modes [dict create func $::env(VT_RECOVER_SDC) shift $::env(VT_RECOVER_SDC)]
if {[info exists ::env(VT_RECOVER_FLOW_SDC)] && $::env(VT_RECOVER_FLOW_SDC) ne ""} {
  dict set modes flow $::env(VT_RECOVER_FLOW_SDC)
}
set scenes [vt_define_scenes $modes $corners $::env(VT_RECOVER_SPEF)]
set block [ord::get_db_block]
set report [open $::env(VT_RECOVER_REPORT) w]

proc say {text} {
  puts "vt_recover: $text"
  puts $::report $text
  flush $::report
}

proc worst_by_scene {} {
  set worst {}
  foreach scene $::scenes {
    dict set worst $scene [list [vt_worst_slack $scene max] [vt_worst_slack $scene min]]
  }
  return $worst
}

# endpoints below a margin, with their slack in ps
proc endpoints_below {side margin} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max [expr {$margin - 0.001}]] {
    set name [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

# pins over a slew or capacitance limit, with their worst slack
proc electrical_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      if {![dict exists $pins $pin] || $slack < [dict get $pins $pin]} {
        dict set pins $pin $slack
      }
    }
  }
  return $pins
}

set worst_before [worst_by_scene]
set below_before [dict create \
  max [endpoints_below max $setup_margin] \
  min [endpoints_below min $hold_margin]]
set electrical_before [electrical_violations]
say "before: [dict size [dict get $below_before max]] endpoints under the setup margin of $setup_margin ps,\
  [dict size [dict get $below_before min]] under the hold margin of $hold_margin ps,\
  [dict size $electrical_before] pins over a slew or capacitance limit"

# footprints
# A swap is taken only where the two masters have the same size and the same
# pin shapes, which every ASAP7 R, L and SL triple has.
proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  set shapes {}
  foreach master [list $from $to] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

set db [ord::get_db]
proc target_master {base flavour} {
  set name ${base}_ASAP7_75t_$flavour
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# candidates
# Flops, clock gates and latches stay, and so does every cell on a clock
# network, so that the clock tree and its insertion delay are as signed off.
set next_flavour {SL L L R}
set candidates {}
set kept_sequential 0
set kept_clock 0
set footprint_checked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base flavour]} {
    continue
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $base]} {
    incr kept_sequential
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  set on_clock 0
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      set on_clock 1
      break
    }
  }
  if {$on_clock} {
    incr kept_clock
    continue
  }
  foreach {from to} {SL L L R} {
    set key ${base}_$from
    if {![dict exists $footprint_checked $key]} {
      set from_master [target_master $base $from]
      set to_master [target_master $base $to]
      dict set footprint_checked $key [expr {$from_master ne "" && $to_master ne "" && [same_footprint $from_master $to_master]}]
    }
  }
  if {![dict get $footprint_checked ${base}_$flavour]} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  dict set candidates [$inst getName] [dict create inst $inst base $base original $flavour flavour $flavour outputs $outputs]
}
# slow edges at tile inputs
# A tile's view gives each input pin one setup and one hold figure, which does not
# change with the edge at the pin, while inside the tile a slower edge delays the
# path to the register. Where the routed top drives a tile input with an edge over
# the slew limit, the cells in that pin's fan-in keep their Vt, so that these paths
# stay as the flat timing of the routed pair found them.
set kept_edge 0
if {[info exists ::env(VT_RECOVER_BLOCK_INPUTS)] && $::env(VT_RECOVER_BLOCK_INPUTS) ne ""} {
  set edge_limit $::env(VT_RECOVER_BLOCK_INPUT_SLEW)
  set slow_inputs {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(VT_RECOVER_BLOCK_INPUTS)" *] \
      -filter "direction == input"] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $edge_limit} {
      lappend slow_inputs $pin
    }
  }
  if {[llength $slow_inputs]} {
    foreach cell [get_fanin -to $slow_inputs -only_cells -flat -trace_arcs all] {
      set name [get_full_name $cell]
      if {[dict exists $candidates $name]} {
        dict unset candidates $name
        incr kept_edge
      }
    }
  }
  say "inputs of $::env(VT_RECOVER_BLOCK_INPUTS): [llength $slow_inputs] with an edge over $edge_limit ps,\
    $kept_edge candidates in their fan-in kept"
}

set unlike 0
dict for {key same} $footprint_checked {
  if {!$same} {
    incr unlike
  }
}
say "candidates: [dict size $candidates] cells in SLVT or LVT; kept: $kept_sequential flops, clock gates and latches,\
  $kept_clock cells on clock networks; [dict size $footprint_checked] footprint pairs checked, $unlike unlike"

# Register groups named in VT_RECOVER_GROUPS (label and register pattern pairs)
# are reported with the candidates in their fan-in cones, by flavour before and
# after, and their worst setup slack at SS in func.
proc group_slack {pins} {
  return [vt_worst_slack func_SS max $pins]
}

set group_settings [expr {[info exists ::env(VT_RECOVER_GROUPS)] ? $::env(VT_RECOVER_GROUPS) : ""}]
set groups {}
foreach {label pattern} $group_settings {
  set registers [get_cells -quiet $pattern]
  if {![llength $registers]} {
    say "group $label: no register matches $pattern"
    exit 1
  }
  set pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
  set cone {}
  foreach cell [get_fanin -to $pins -only_cells -flat] {
    set name [get_full_name $cell]
    if {[dict exists $candidates $name]} {
      lappend cone $name
    }
  }
  dict set groups $label [dict create pins $pins cone [lsort -unique $cone] before [group_slack $pins]]
}

proc swap {name flavour} {
  set entry [dict get $::candidates $name]
  set lib_cell [lindex [get_lib_cells */[dict get $entry base]_ASAP7_75t_$flavour] 0]
  replace_cell [sta::find_instance $name] $lib_cell
  dict set ::candidates $name flavour $flavour
}

# worst setup slack at a cell's outputs, in ps
proc cell_setup_slack {name} {
  set worst 1e30
  foreach pin [dict get $::candidates $name outputs] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Endpoints that fall under a margin, or lose slack where they were already
# under it, with the cells on their worst path and on the nets of that path.
proc new_violations {} {
  set violations {}
  foreach side {max min} margin [list $::setup_margin $::hold_margin] {
    set before [dict get $::below_before $side]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max [expr {$margin - 0.001}]] {
      set name [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      set floor [expr {[dict exists $before $name] ? min($margin, [dict get $before $name]) : $margin}]
      if {$slack >= $floor - 0.01} {
        continue
      }
      set on_path {}
      set beside {}
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL" && ![$pin is_top_level_port]} {
          lappend on_path [get_full_name $inst]
        }
        set net [$pin net]
        if {$net ne "NULL"} {
          foreach load [get_pins -quiet -of_objects $net] {
            lappend beside [get_full_name [$load instance]]
          }
        }
      }
      lappend violations [list $side $name $slack $floor [lsort -unique $on_path] [lsort -unique $beside]]
    }
  }
  return $violations
}

# violations that are new or worse than before recovery
proc new_electrical_violations {} {
  set found {}
  dict for {pin slack} [electrical_violations] {
    if {![dict exists $::electrical_before $pin] || $slack < [dict get $::electrical_before $pin] - 0.01} {
      lappend found $pin
    }
  }
  return $found
}

# Every arc is traced, constant ones too: the tiles' out_data[63] is a constant, and a
# trace of timing arcs stopped at the statistics register that it feeds, short of the
# repeater on its net (runs/top-16-make-rebuild.rst).
proc fanin_cells {pin levels} {
  set options [expr {$levels ? [list -levels $levels] : {}}]
  set names {}
  foreach cell [get_fanin -to [sta::find_pin $pin] -only_cells -flat -trace_arcs all {*}$options] {
    lappend names [get_full_name $cell]
  }
  return $names
}

proc taken_among {taken names} {
  set found {}
  foreach name $names {
    if {[dict exists $taken $name]} {
      lappend found $name
    }
  }
  return $found
}

# One batch of cells (name and flavour pairs) goes up one flavour, the whole
# level is timed once, and the batch's cells on every path that lost what it
# may not lose are put back and closed. Returns the count kept.
proc try_batch {label batch} {
  foreach {name flavour} $batch {
    swap $name [dict get $::next_flavour $flavour]
  }
  set taken [dict create {*}$batch]

  set reverted 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    set undo {}
    foreach violation [new_violations] {
      lassign $violation side endpoint slack floor on_path beside
      # A cell off the path changes it through the slew at a side input, which
      # OpenSTA takes as the worst over all arcs, so the search widens to the
      # endpoint's fan-in, first near and then whole.
      set cells [taken_among $taken $on_path]
      if {![llength $cells]} {
        set cells [taken_among $taken $beside]
      }
      foreach levels {4 0} {
        if {![llength $cells]} {
          set cells [taken_among $taken [fanin_cells $endpoint $levels]]
        }
      }
      if {![llength $cells]} {
        say "$label: $endpoint [expr {$side eq "max" ? "setup" : "hold"}] $slack ps under $floor ps with no cell of this batch in its fan-in"
        exit 1
      }
      lappend undo {*}$cells
    }
    # A slower edge passes on down the next cells, so the search for the cause
    # of a slow pin starts a few levels up, and ends with the whole fan-in: on the
    # top's long repeated wires the cause lay further up than eight levels.
    foreach pin [new_electrical_violations] {
      set cells {}
      foreach levels {3 8 0} {
        if {![llength $cells]} {
          set cells [taken_among $taken [fanin_cells $pin $levels]]
        }
      }
      # A cell beside the path, on one of its nets, changes a driver's load and so
      # the slew that passes down to the pin.
      if {![llength $cells]} {
        set beside {}
        foreach net [get_nets -quiet -of_objects [get_pins -quiet -of_objects [get_cells -quiet [fanin_cells $pin 8]]]] {
          foreach load [get_pins -quiet -of_objects $net] {
            lappend beside [get_full_name [$load instance]]
          }
        }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]]] {
          lappend beside [get_full_name [$load instance]]
        }
        set cells [taken_among $taken [lsort -unique $beside]]
      }
      if {![llength $cells]} {
        say "$label: $pin over its slew or capacitance limit with no cell of this batch in its fan-in"
        exit 1
      }
      lappend undo {*}$cells
    }
    set undo [lsort -unique $undo]
    if {![llength $undo]} {
      break
    }
    foreach name $undo {
      swap $name [dict get $taken $name]
      dict unset taken $name
      dict set ::closed $name 1
    }
    incr reverted [llength $undo]
  }
  if {[llength $undo]} {
    say "$label: violations left after 20 passes"
    exit 1
  }
  say "$label: [expr {[llength $batch] / 2}] cells tried, $reverted put back, [dict size $taken] kept\
    ([expr {[clock seconds] - $::started}] s)"
  return [dict size $taken]
}

# open cells with setup slack at least a step above the margin, most slack first
proc open_cells {step} {
  set found {}
  dict for {name entry} $::candidates {
    if {[dict get $entry flavour] eq "R" || [dict exists $::closed $name]} {
      continue
    }
    set slack [cell_setup_slack $name]
    if {$slack - $::setup_margin >= $step} {
      lappend found [list $name [dict get $entry flavour] $slack]
    }
  }
  set batch {}
  foreach cell [lsort -real -decreasing -index 2 $found] {
    lappend batch [lindex $cell 0] [lindex $cell 1]
  }
  return $batch
}

# rounds
# Each round takes every open cell whose setup slack stands at least the
# round's step above the margin. The steps fall, so the cells with the most
# slack go first.
set closed {}
set round 0
foreach step {300 150 80 40 20 10 5 2} {
  incr round
  set batch [open_cells $step]
  if {![llength $batch]} {
    say "round $round (step $step ps): no cell to try"
    continue
  }
  try_batch "round $round (step $step ps)" $batch
}

# retry
# A round puts back every cell of its own on a lost path, though fewer would
# do. The closed cells therefore go once more, in batches of 100 by slack, so
# that few of a batch share a path. A cell put back here stays closed.
set retry {}
foreach name [dict keys $closed] {
  set entry [dict get $candidates $name]
  if {[dict get $entry flavour] ne "R" && [cell_setup_slack $name] - $setup_margin >= 2} {
    lappend retry [list $name [dict get $entry flavour] [cell_setup_slack $name]]
  }
}
set retry [lsort -real -decreasing -index 2 $retry]
set kept 0
for {set first 0} {$first < [llength $retry]} {incr first 100} {
  set batch {}
  foreach cell [lrange $retry $first [expr {$first + 99}]] {
    set name [lindex $cell 0]
    set flavour [dict get $candidates $name flavour]
    if {$flavour ne "R" && [cell_setup_slack $name] - $setup_margin >= 2} {
      lappend batch $name $flavour
    }
  }
  if {[llength $batch]} {
    incr kept [try_batch "retry [expr {$first / 100 + 1}]" $batch]
  }
}
say "retry: [llength $retry] closed cells tried again, $kept kept"

# final check
set left [new_violations]
set electrical_after [new_electrical_violations]
if {[llength $left] || [llength $electrical_after]} {
  say "after: [llength $left] endpoints lost slack, [llength $electrical_after] pins went over a slew or\
    capacitance limit or further over it"
  exit 1
}
set worst_after [worst_by_scene]

# results
set moves {}
dict for {name entry} $candidates {
  if {[dict get $entry original] ne [dict get $entry flavour]} {
    dict incr moves "[dict get $entry original] to [dict get $entry flavour]"
  }
}
set moved {}
dict for {move count} $moves {
  lappend moved "$move $count"
}
say "swaps: [join [lsort $moved] {, }]"
say [format "%-10s %12s %12s %12s %12s" scene "setup before" "setup after" "hold before" "hold after"]
foreach scene $scenes {
  lassign [dict get $worst_before $scene] setup_before hold_before
  lassign [dict get $worst_after $scene] setup_after hold_after
  say [format "%-10s %12s %12s %12s %12s" $scene $setup_before $setup_after $hold_before $hold_after]
}

set group_format "%-28s %6s %6s %6s %6s %6s %6s %8s %8s"
if {[llength $group_settings]} {
  say "register group cones: candidates, their flavours before and after, worst setup slack at SS in func (ps)"
  say [format $group_format group cells SL L "SL now" "L now" "R now" before after]
}
foreach {label pattern} $group_settings {
  set counts [dict create SL 0 L 0 R 0]
  set now [dict create SL 0 L 0 R 0]
  foreach name [dict get $groups $label cone] {
    set entry [dict get $candidates $name]
    dict incr counts [dict get $entry original]
    dict incr now [dict get $entry flavour]
  }
  say [format $group_format $label [llength [dict get $groups $label cone]] [dict get $counts SL] \
    [dict get $counts L] [dict get $now SL] [dict get $now L] [dict get $now R] \
    [dict get $groups $label before] [group_slack [dict get $groups $label pins]]]
}

# swapped cells, one a line
set list [open [file rootname $::env(VT_RECOVER_REPORT)].swaps w]
dict for {name entry} $candidates {
  if {[dict get $entry original] ne [dict get $entry flavour]} {
    puts $list "$name [dict get $entry base] [dict get $entry original] [dict get $entry flavour]"
  }
}
close $list

# The constraints of the routed database go along, as the flow's next step reads them.
write_db $::env(VT_RECOVER_OUT)
file copy -force [file rootname $::env(VT_RECOVER_DB)].sdc [file rootname $::env(VT_RECOVER_OUT)].sdc
say "written [file tail $::env(VT_RECOVER_OUT)] in [expr {[clock seconds] - $started}] s"
close $report
