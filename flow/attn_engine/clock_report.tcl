# Clock arrival at the tile clock pins, the SRAM clock pins and the engine's own
# registers, at the slowest corner loaded

# OpenSTA keeps no arrival path on a clock pin, but its property gives the arrival.
proc clock_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    return ""
  }
  return $arrival
}

proc arrival_spread {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return "no arrival on [llength $pins] pins"
  }
  set sorted [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  return [format "%d pins, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] [lindex $sorted 0] \
    [lindex $sorted end] [expr {$total / [llength $arrivals]}]]
}

proc report_clock_groups {stage} {
  set tiles {}
  set srams {}
  set registers {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "score_tile"} {
      lappend tiles $pin
    } elseif {[string match fakeram* $master]} {
      lappend srams $pin
    } else {
      lappend registers $pin
    }
  }
  puts "clock arrival: $stage, tile clock pins: [arrival_spread $tiles]"
  puts "clock arrival: $stage, SRAM clock pins: [arrival_spread $srams]"
  puts "clock arrival: $stage, engine registers: [arrival_spread $registers]"
}
