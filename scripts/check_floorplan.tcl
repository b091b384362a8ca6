# Placed level against its floorplan and scan targets (scripts/floorplan_targets.txt)

set ::utilization_procs_only 1
source [file join [file dirname [info script]] utilization.tcl]

set failures 0
proc fail {check message} {
  global failures
  puts "FAIL  $check: $message"
  incr failures
}
proc pass {check message} {
  puts "pass  $check: $message"
}

# the database, the level's name in the table, the table and the level's ORFS settings
foreach name {FLOORPLAN_DB FLOORPLAN_LEVEL FLOORPLAN_TARGETS FLOORPLAN_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 1
  }
}
foreach name {FLOORPLAN_DB FLOORPLAN_TARGETS FLOORPLAN_CONFIG} {
  if {![file exists $::env($name)]} {
    puts "check_floorplan: $::env($name) does not exist"
    exit 1
  }
}

# the level's rows of the table
set level $::env(FLOORPLAN_LEVEL)
set rows {}
set file [open $::env(FLOORPLAN_TARGETS)]
while {[gets $file line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq "" || [lindex $line 0] ne $level} {
    continue
  }
  lappend rows [lrange $line 1 end]
}
close $file
if {![llength $rows]} {
  puts "check_floorplan: no rows for $level in $::env(FLOORPLAN_TARGETS)"
  exit 1
}

# 'export NAME = VALUE' settings of the level's ORFS configuration
set settings {}
set file [open $::env(FLOORPLAN_CONFIG)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

proc layer_level {name} {
  set layer [[[ord::get_db] getTech] findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# edge of a placed port and its place along that edge, 0 at the west or south end
proc port_side {port} {
  global die
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set along_x [expr {($x - [$die xMin]) / double([$die dx])}]
  set along_y [expr {($y - [$die yMin]) / double([$die dy])}]
  if {[$box yMin] <= [$die yMin]} {
    return [list south $along_x]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list north $along_x]
  }
  if {[$box xMin] <= [$die xMin]} {
    return [list west $along_y]
  }
  if {[$box xMax] >= [$die xMax]} {
    return [list east $along_y]
  }
  return [list inside 0]
}

# the net's loads, seen through buffers and inverters
proc loads_through_buffers {net} {
  set found {}
  set visit [list $net]
  set seen {}
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend found [list port [$port getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend visit [$output getNet]
        }
      } else {
        lappend found [list pin $iterm]
      }
    }
  }
  return $found
}

# Follow one chain from its scan_in port to its scan_out port. Returns the flops
# and the chain's end, through hardened blocks' own chains.
proc trace_chain {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return [list {} "no scan_in\[$index\]"]
  }
  set net [$port getNet]
  set flops {}
  for {set step 0} {$step < 100000} {incr step} {
    set next ""
    set ending ""
    foreach load [loads_through_buffers $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        if {$object eq "scan_out\[$index\]"} {
          set ending $object
        }
        continue
      }
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend next [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
        lappend next [list block $inst $inner]
      }
    }
    if {$ending ne "" && ![llength $next]} {
      return [list $flops $ending]
    }
    if {[llength $next] != 1} {
      return [list $flops "[llength $next] scan inputs after [llength $flops] flops"]
    }
    lassign [lindex $next 0] kind inst inner
    if {$kind eq "flop"} {
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend flops "[$inst getName]/scan_in\[$inner\]"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
    if {$net eq "NULL"} {
      return [list $flops "open output after [llength $flops] flops"]
    }
  }
  return [list $flops "no end"]
}

# the clock port behind a flop's clock pin
proc flop_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set through "NULL"
    foreach name {CLK A} {
      set through [[$driver getInst] findITerm $name]
      if {$through ne "NULL"} {
        break
      }
    }
    if {$through eq "NULL"} {
      return ""
    }
    set net [$through getNet]
  }
  return ""
}

set planned_ports {}
foreach row $rows {
  set values [lassign $row check]
  switch -- $check {
    utilization {
      lassign $values low high
      set databases [expr {[info exists ::env(FLOORPLAN_BLOCKS)] ? [dict create {*}[string map {= " "} $::env(FLOORPLAN_BLOCKS)]] : {}}]
      set figure [lindex [level_utilization $block $databases] 5]
      if {$figure < $low || $figure > $high} {
        fail utilization [format "%.3f, outside %s to %s" $figure $low $high]
      } else {
        pass utilization [format "%.3f, within %s to %s" $figure $low $high]
      }
    }
    place_density {
      set density [setting PLACE_DENSITY]
      if {$density eq "" || $density > [lindex $values 0]} {
        fail place_density "PLACE_DENSITY '$density', at most [lindex $values 0] planned"
      } else {
        pass place_density "PLACE_DENSITY $density"
      }
    }
    routing_layers {
      # an optional third layer lets supply straps run above the signal layers
      lassign $values low high supply_high
      if {$supply_high eq ""} {
        set supply_high $high
      }
      set minimum [setting MIN_ROUTING_LAYER]
      set maximum [setting MAX_ROUTING_LAYER]
      if {$minimum ne $low || $maximum ne $high} {
        fail routing_layers "flow routes $minimum to $maximum, planned $low to $high"
      } else {
        pass routing_layers "$minimum to $maximum"
      }
      set top [layer_level $high]
      set supply_top [layer_level $supply_high]
      set above 0
      foreach net [$block getNets] {
        set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_top : $top}]
        foreach wire [$net getSWires] {
          foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $limit} {
              incr above
            }
          }
        }
      }
      foreach port [$block getBTerms] {
        set limit [expr {[$port getSigType] in {POWER GROUND} ? $supply_top : $top}]
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
              incr above
            }
          }
        }
      }
      if {$above} {
        fail routing_layers "$above pin or grid shapes above $high (supply above $supply_high)"
      }
    }
    supply_pins {
      set layer [lindex $values 0]
      set found {}
      foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] {
            dict set found [[$box getTechLayer] getName] [$port getName] 1
          }
        }
      }
      if {[dict keys $found] ne [list $layer] || [llength [dict keys [dict get $found $layer]]] < 2} {
        fail supply_pins "supply pins on [dict keys $found], planned on $layer for power and ground"
      } else {
        pass supply_pins "[join [lsort [dict keys [dict get $found $layer]]] { and }] on $layer"
      }
    }
    pin_layers {
      set wrong {}
      foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
          continue
        }
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ni $values} {
              lappend wrong [$port getName]
            }
          }
        }
      }
      if {[llength $wrong]} {
        fail pin_layers "[llength $wrong] signal pins off $values, first [lindex $wrong 0]"
      } else {
        pass pin_layers "signal pins on $values"
      }
    }
    pins {
      set patterns [lassign $values side low high]
      set matched 0
      set wrong {}
      foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} {
          continue
        }
        set name [$port getName]
        set hit 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set hit 1
          }
        }
        if {!$hit} {
          continue
        }
        dict set planned_ports $name 1
        incr matched
        if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
          lappend wrong "$name unplaced"
          continue
        }
        lassign [port_side $port] edge along
        if {$edge ne $side || $along < $low || $along > $high} {
          lappend wrong [format "%s on %s at %.2f" $name $edge $along]
        }
      }
      if {!$matched} {
        fail pins "no port matches $patterns"
      } elseif {[llength $wrong]} {
        fail pins "[llength $wrong] of $matched pins of $patterns miss $side $low-$high, first [lindex $wrong 0]"
      } else {
        pass pins "$matched pins of $patterns on $side between $low and $high"
      }
    }
    macros {
      set count 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          incr count
        }
      }
      if {$count != [lindex $values 0]} {
        fail macros "$count macros, planned [lindex $values 0]"
      } else {
        pass macros "$count macros"
      }
    }
    macro_orient {
      set orientations [lassign $values pattern]
      set matched 0
      set wrong {}
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
          continue
        }
        incr matched
        if {[$inst getOrient] ni $orientations || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
          lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
        }
      }
      if {!$matched} {
        fail macro_orient "no macro of $pattern"
      } elseif {[llength $wrong]} {
        fail macro_orient "[llength $wrong] of $matched $pattern macros not fixed in $orientations, first [lindex $wrong 0]"
      } else {
        pass macro_orient "$matched $pattern macros fixed in $orientations"
      }
    }
    keepout {
      # no standard cell within the given distance of a macro, taps aside
      set distance [expr {round([lindex $values 0] * $dbu)}]
      set boxes {}
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          lappend boxes [list [expr {[$box xMin] - $distance}] [expr {[$box yMin] - $distance}] \
            [expr {[$box xMax] + $distance}] [expr {[$box yMax] + $distance}] [$inst getName]]
        }
      }
      set intruders 0
      set first ""
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
          continue
        }
        set box [$inst getBBox]
        foreach keepout $boxes {
          lassign $keepout x0 y0 x1 y1 macro
          if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            incr intruders
            if {$first eq ""} {
              set first "[$inst getName] near $macro"
            }
          }
        }
      }
      if {$intruders} {
        fail keepout "$intruders cells within [lindex $values 0] um of a macro, first $first"
      } else {
        pass keepout "no cell within [lindex $values 0] um of [llength $boxes] macros"
      }
    }
    scan_chains {
      set chained {}
      set bad 0
      set lengths {}
      foreach entry $values {
        lassign [split $entry :] clock index limit
        lassign [trace_chain $block $index] flops ending
        if {$ending ne "scan_out\[$index\]"} {
          fail scan_chains "chain $index: $ending"
          incr bad
          continue
        }
        set clocks {}
        set count 0
        foreach flop $flops {
          if {[string match */scan_in* $flop]} {
            continue
          }
          dict set clocks [flop_clock $flop] 1
          dict set chained $flop 1
          incr count
        }
        set last [lindex $flops end]
        if {[llength $flops] && ![string match */scan_in* $last] && [string match *first_stage* [$last getName]]} {
          fail scan_chains "chain $index ends on synchronizer stage [$last getName]"
          incr bad
        }
        if {$count && [dict keys $clocks] ne [list $clock]} {
          fail scan_chains "chain $index runs on [dict keys $clocks], planned $clock"
          incr bad
        }
        if {$limit ne "" && $count > $limit} {
          fail scan_chains "chain $index holds $count flops, more than $limit"
          incr bad
        }
        lappend lengths "$index:[llength $flops]"
      }
      set loose 0
      set first ""
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFFH|DFFL|SDF)} $master] && ![dict exists $chained $inst]} {
          incr loose
          if {$first eq ""} {
            set first "[$inst getName] ($master)"
          }
        }
      }
      if {$loose} {
        fail scan_chains "$loose flops on no chain, first $first"
      } elseif {!$bad} {
        pass scan_chains "[llength $values] chains (length [join $lengths {, }]), every flop on one"
      }
    }
    default {
      fail table "unknown check '$check'"
    }
  }
}

# every signal port has a planned side
if {[lsearch -index 0 $rows pins] >= 0} {
  set unplanned {}
  foreach port [$block getBTerms] {
    if {[$port getSigType] ni {POWER GROUND} && ![dict exists $planned_ports [$port getName]]} {
      lappend unplanned [$port getName]
    }
  }
  if {[llength $unplanned]} {
    fail pins "[llength $unplanned] ports have no planned side, first [lindex $unplanned 0]"
  }
}

if {$failures} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
