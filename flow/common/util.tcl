# Checks and small helpers shared by the flow hooks of both levels

# stop the stage with a message
proc flow_fail {message} {
  utl::error FLW 900 $message
}

# Read the constraints again with the log captured, and stop on any name that
# matches nothing. The flow reads the SDC once before this, so the second read
# sets the same values.
proc check_sdc_names {sdc_file} {
  utl::redirectStringBegin
  set code [catch {read_sdc $sdc_file} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$code} {
    flow_fail "reading $sdc_file failed: $message"
  }
  set unmatched [regexp -all -line -inline {^.*(?:not found|no valid objects).*$} $log]
  if {[llength $unmatched]} {
    flow_fail "[llength $unmatched] constraint names in $sdc_file match nothing"
  }
}

# every endpoint constrained, every input and output delayed, no loop
proc check_constraints {stage} {
  puts "check_setup after $stage"
  if {![check_setup -verbose]} {
    flow_fail "check_setup found unconstrained logic after $stage"
  }
}

# the clock port that reaches a clock pin through gates, buffers and inverters
proc clock_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set through ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set through $input
        break
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

# Every supply pin of every instance is on a supply net, and pdngen reaches
# every instance from the grid's pins.
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are not connected"
  }

  # check_power_grid leaves out cells whose rail is missing, so each row edge
  # must lie under an M1 rail over the row's whole width.
  set rails {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M1"} {
          lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
  }
  set bare 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set edge_nets {}
    foreach y [list [$box yMin] [$box yMax]] {
      set covered ""
      foreach rail $rails {
        lassign $rail x0 y0 x1 y1 name
        if {$y0 <= $y && $y <= $y1 && $x0 <= [$box xMin] && [$box xMax] <= $x1} {
          set covered $name
          break
        }
      }
      lappend edge_nets $covered
    }
    if {"" in $edge_nets || [lindex $edge_nets 0] eq [lindex $edge_nets 1]} {
      if {$bare < 10} {
        puts "row [$row getName] has rails '[join $edge_nets ',']'"
      }
      incr bare
    }
  }
  if {$bare} {
    flow_fail "$bare rows lack a power and a ground rail"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
}

# Macros are fixed inside the core, on the row grid, in an allowed
# orientation and apart from each other.
proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macros {}
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr bad
    }
    if {[$inst getOrient] ni $orientations} {
      puts "macro $name has orientation [$inst getOrient]"
      incr bad
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr bad
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      puts "macro $name is off the row grid"
      incr bad
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [$first getName] and [$second getName] overlap"
        incr bad
      }
    }
  }
  if {$bad} {
    flow_fail "$bad macro placement faults"
  }
  puts "[llength $macros] macros placed legally"
}
