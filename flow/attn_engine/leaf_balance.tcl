# Engine clock tree: leaf balance, sourced by post_cts.tcl between its two balances
# of the tile branch against the engine's registers. It uses what post_cts.tcl
# defines: block, delay_master, add_buffer, pin_centre, clock_arrival and the
# TILE_CLOCK_INSERTION setting.
#
# A first trial (runs/top-11-leaf-balance.rst) brought every sink within 80 ps on
# the placement estimate, but the clock tree's hold repair then inserted 5,430
# buffers and the global route overflowed. The stronger clock gates and the
# builder's level balance (cts.tcl) now lower the ceiling and the early leaves'
# number, and hold is left to the global route's hold fix (hold_fix.tcl).

# Leaf balance
# The builder balances the trees under the clock gates against the free tree only
# coarsely, and its repeaters on long wires add to the spread: after the steps above
# the engine's registers spread from about 380 to 580 ps (runs/top-08-sram-buffers.rst).
# A leaf is a clock net that drives register, SRAM or tile clock pins; a tile pin
# counts as the tile's registers, from the pin's arrival plus the tile's earliest
# insertion to the pin's arrival plus its latest (TILE_CLOCK_INSERTION). The ceiling
# is the latest such arrival before this step, at most 585 ps. Each leaf whose earliest sink comes
# more than CLOCK_LEAF_WINDOW (80 ps) before the ceiling gets a BUFx4 at its sinks'
# centre (beside the driver for a single macro pin), and its sinks, not the buffers
# or clock gates on the same net, move behind it. This repeats until no leaf is
# early; a leaf whose latest sink would pass the ceiling is not delayed, and one
# that passed it after its buffer loses that buffer again and is left as it was.
#
# A leaf whose sinks span more than CLOCK_LEAF_SPAN (40 um of half perimeter) gets one
# buffer for each group of sinks within that span, split at the median along the
# longer side. One buffer at the centre of a wide leaf drove up to 37 um of wire to
# each end: clock_leaf_delay_234, five intake registers over 75 um, still had 59.95 ps
# of clock slew at TT against the limit of 60 ps after the route ECO had made it a
# BUFx12 in SLVT (runs/top-19-tile-input-edges.rst).
set leaf_window [expr {[info exists ::env(CLOCK_LEAF_WINDOW)] ? $::env(CLOCK_LEAF_WINDOW) : 80.0}]
set stream [open $::env(TILE_CLOCK_INSERTION)]
set tile_figures [read $stream]
close $stream
set tile_min [dict get $tile_figures min]
set tile_max [dict get $tile_figures max]

proc leaf_arrivals {tile_min tile_max} {
  # net name -> {earliest latest} arrival of its sinks; and the latest arrival anywhere
  set leaves [dict create]
  set ::leaf_sinks [dict create]
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    if {$master eq "score_tile"} {
      set early [expr {$arrival + $tile_min}]
      set late [expr {$arrival + $tile_max}]
    } else {
      set early $arrival
      set late $arrival
    }
    set latest [expr {max($latest, $late)}]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [[$iterm getNet] getName]
    dict lappend ::leaf_sinks $net $iterm
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] low high
      dict set leaves $net [list [expr {min($low, $early)}] [expr {max($high, $late)}]]
    } else {
      dict set leaves $net [list $early $late]
    }
  }
  return [list $leaves $latest]
}

# a leaf is delayed only while its own latest sink stays a buffer's delay
# (CLOCK_LEAF_STEP, 30 ps) under the ceiling
set leaf_step [expr {[info exists ::env(CLOCK_LEAF_STEP)] ? $::env(CLOCK_LEAF_STEP) : 30.0}]
set leaf_span [expr {[info exists ::env(CLOCK_LEAF_SPAN)] ? $::env(CLOCK_LEAF_SPAN) : 40.0}]

# half perimeter of the sinks' pin centres, in um
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# groups of sinks, each within the span: a wider group is cut at its median along
# its longer side
proc sink_groups {sinks span} {
  if {[llength $sinks] < 2 || [sink_span $sinks] <= $span} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  set placed {}
  foreach iterm $sinks {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $x $y $iterm]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set ordered [lmap entry [lsort -real -index $axis $placed] {lindex $entry 2}]
  set half [expr {[llength $ordered] / 2}]
  return [concat [sink_groups [lrange $ordered 0 [expr {$half - 1}]] $span] \
            [sink_groups [lrange $ordered $half end] $span]]
}
# Late branches
# The builder's own tree can end a branch after the ceiling. On commit 5859516 its
# delay buffers (delaybuf_*) put the key buffer's lane 3 SRAMs at 605 ps, and the
# gated tree of spine.column[0] ended at 601 ps. Where every top sink below a clock
# cell arrives after the ceiling's floor plus a buffer's delay, and the latest after
# the ceiling, the nearest such delay buffer is taken out, one a branch in each pass.
# What is still late then gets the SLVT cell of the same footprint for each such
# cell, and the clock repeaters on its long wires the strongest buffer, as the route
# ECO does for its late branches.
proc late_clock_cells {} {
  array unset ::late_cells
  set spans [dict create]
  foreach pin [all_registers -clock_pins -clock core_clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "score_tile"} {
      continue
    }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set chain {}
    set input $pin
    while {$input ne ""} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {![llength $driver]} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      set ::late_cells($name) [sta::sta_to_db_inst $cell]
      lappend chain $name
      if {[dict exists $spans $name]} {
        lassign [dict get $spans $name] low high
        dict set spans $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set spans $name [list $arrival $arrival]
      }
      set input ""
      foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {/(A|CLK)$} [get_full_name $candidate]]} {
          set input $candidate
        }
      }
    }
    dict lappend spans "chain:[get_full_name $pin]" {*}$chain
  }
  return $spans
}

set ceiling_limit [expr {[info exists ::env(CLOCK_LEAF_CEILING)] ? $::env(CLOCK_LEAF_CEILING) : 585.0}]
set late_floor [expr {$ceiling_limit - $leaf_window + $leaf_step}]
set bypassed 0
for {set pass 0} {$pass < 4} {incr pass} {
  set spans [late_clock_cells]
  set removed {}
  dict for {key chain} $spans {
    if {![string match chain:* $key]} {
      continue
    }
    foreach name $chain {
      lassign [dict get $spans $name] low high
      if {$high <= $ceiling_limit || $low <= $late_floor} {
        break
      }
      if {[string match delaybuf_* $name] && [lsearch -exact $removed $name] < 0} {
        lappend removed $name
        break
      }
    }
  }
  set removed [lsort -unique $removed]
  foreach name $removed {
    set inst $::late_cells($name)
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    incr bypassed
  }
  if {![llength $removed]} {
    break
  }
  estimate_parasitics -placement
}
set spans [late_clock_cells]
set faster 0
dict for {name span} $spans {
  if {[string match chain:* $name]} {
    continue
  }
  lassign $span low high
  if {$high <= $ceiling_limit || $low <= $late_floor} {
    continue
  }
  set inst $::late_cells($name)
  set master_name [[$inst getMaster] getName]
  # the clock repeaters on long wires get the strongest buffer
  if {[regexp {^(wire|max_length)\d+$} $name] && [regexp {^BUFx\w+_ASAP7_75t_\w+$} $master_name]} {
    set master_name BUFx12f_ASAP7_75t_SL
  } elseif {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} master_name]} {
    continue
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master ne "NULL" && $master_name ne [[$inst getMaster] getName]} {
    $inst swapMaster $master
    incr faster
  }
}
if {$bypassed || $faster} {
  estimate_parasitics -placement
}
puts "clock leaf balance: late branches, $bypassed of the builder's delay buffers taken out, $faster clock cells made faster"

set leaf_buffers 0
set ceiling ""
# The ceiling is held to CLOCK_LEAF_CEILING (585 ps), 10 ps inside the insertion
# limit. Above it the early leaves would be brought up to a late branch that the
# route ECO makes faster anyway (its late branches in SLVT), and the tile branch and
# the engine's mean behind them. A builder's tree with its latest sink at 605.3 ps
# gave the engine's registers 551.0 to 627.0 ps that way (commit 287f684).
set last_pass {}
set held [dict create]
for {set pass 0} {$pass < 10} {incr pass} {
  lassign [leaf_arrivals $tile_min $tile_max] leaves latest
  if {$ceiling eq ""} {
    set ceiling [expr {min($latest, $ceiling_limit)}]
    if {$latest > $ceiling_limit} {
      puts [format "clock leaf balance: latest sink at %.1f ps, ceiling held at %.1f ps" $latest $ceiling_limit]
    }
  }
  set floor [expr {$ceiling - $leaf_window}]
  set early_nets {}
  set earliest $latest
  set blocked 0
  dict for {name span} $leaves {
    lassign $span low high
    set earliest [expr {min($earliest, $low)}]
    if {$low < $floor} {
      if {$high + $leaf_step <= $ceiling} {
        lappend early_nets $name
      } else {
        incr blocked
      }
    }
  }
  puts [format "clock leaf balance: pass %d, sinks from %.1f to %.1f ps, %d leaves before %.1f ps to delay, %d too wide to delay" \
    $pass $earliest $latest [llength $early_nets] $floor $blocked]
  # a leaf delayed in the pass before that now ends after the ceiling loses its
  # buffer again, and is left as it was
  set undone 0
  foreach {name buffer_name} $last_pass {
    if {![dict exists $leaves $name]} {
      continue
    }
    if {[lindex [dict get $leaves $name] 1] <= $ceiling} {
      continue
    }
    set buffer [$block findInst $buffer_name]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    dict set held [$input_net getName] 1
    incr undone
  }
  if {$undone} {
    puts "clock leaf balance: pass $pass, $undone buffers taken out again, their leaves ending after the ceiling"
    estimate_parasitics -placement
    lassign [leaf_arrivals $tile_min $tile_max] leaves latest
    set early_nets {}
    dict for {name span} $leaves {
      if {[lindex $span 0] < $floor && [lindex $span 1] + $leaf_step <= $ceiling} {
        lappend early_nets $name
      }
    }
  }
  set early_nets [lmap name $early_nets {expr {[dict exists $held $name] ? [continue] : $name}}]
  set last_pass {}
  if {![llength $early_nets]} {
    break
  }
  foreach name $early_nets {
    set net [$block findNet $name]
    # only the register, SRAM and tile clock pins move behind the delay; a buffer
    # or clock gate on the same net keeps its arrival
    set sinks [dict get $::leaf_sinks $name]
    if {![llength $sinks]} {
      continue
    }
    set groups [sink_groups $sinks $leaf_span]
    if {[llength $groups] > 1} {
      puts [format "clock leaf balance: pass %d, leaf %s spans %.1f um, %d buffers for its %d sinks" \
        $pass $name [sink_span $sinks] [llength $groups] [llength $sinks]]
    }
    foreach group $groups {
      set sx 0.0
      set sy 0.0
      foreach iterm $group {
        lassign [pin_centre $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set sx [expr {$sx / [llength $group]}]
      set sy [expr {$sy / [llength $group]}]
      # a macro's pin lies on the macro: the buffer goes beside the net's driver
      if {[llength $group] == 1 && [[[[lindex $group 0] getInst] getMaster] isBlock]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [pin_centre $iterm] sx sy
            set sy [expr {$sy + 0.27}]
          }
        }
      }
      set delayed [odb::dbNet_create $block clock_leaf_delay_${leaf_buffers}_net]
      $delayed setSigType CLOCK
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $delayed
      }
      add_buffer clock_leaf_delay_$leaf_buffers $delay_master $sx $sy $net $delayed
      lappend last_pass clock_leaf_delay_${leaf_buffers}_net clock_leaf_delay_$leaf_buffers
      incr leaf_buffers
    }
  }
  global_connect
  estimate_parasitics -placement
}
puts "clock leaf balance: $leaf_buffers delay buffers on leaves"
