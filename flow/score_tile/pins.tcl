# Tile pin plan, placed at the end of the floorplan

# The south edge faces the band in R0. Scan, reset, clock, key, query load and
# scale inputs sit together at its east end, which the engine turns toward the
# band's centre, and the outputs leave from the middle of the north edge into
# the outer strip. Pins go one by one in a fixed order, so that they stay in
# place from one tile build to the next.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

# port bits of one bus, lowest first
proc bus_bits {block name} {
  set bits {}
  foreach port [$block getBTerms] {
    set port_name [$port getName]
    if {$port_name eq $name} {
      return [list $name]
    }
    if {[regexp [format {^%s\[([0-9]+)\]$} $name] $port_name -> bit]} {
      lappend bits [list $bit $port_name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 901 "pin plan: no port $name"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# first vertical track of a layer and its pitch, in um
proc track_pattern {block layer} {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [$grid getGridX]
  return [list [expr {double([lindex $lines 0]) / $dbu}] [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]]
}

# Place pins along a horizontal edge, from start_x in the given direction, on
# every third M3 track (0.108 um). One layer only, because the engine mirrors the
# tile: the die width is a whole number of M3 pitches, so mirrored M3 pins stay
# on the engine's tracks, while M5 pins would fall between them. On every other
# track the pins crowded M3 so much that the global route after timing repair
# overflowed.
proc place_row {block pins start_x direction y} {
  set tech [[ord::get_db] getTech]
  lassign [track_pattern $block M3] offset pitch
  set width [expr {double([[$tech findLayer M3] getWidth]) / [$tech getDbUnitsPerMicron]}]
  set start_x [expr {$offset + round(($start_x - $offset) / $pitch) * $pitch}]
  set index 0
  foreach pin $pins {
    set x [expr {$start_x + $direction * 3 * $pitch * $index}]
    place_pin -pin_name $pin -layer M3 -location [list $x $y] -pin_size [list $width 0.2] \
      -force_to_die_boundary
    incr index
  }
  return [expr {$start_x + $direction * 3 * $pitch * $index}]
}

# inputs, from 1 um inside the south-east corner westward
set inputs {}
foreach bus {scan_out scan_in scan_en rst_n core_clk key_valid key_chunk key_first
             key_last key_flag key_scale key_pos key_data qload_valid qload_index
             qload_data score_scale} {
  lappend inputs {*}[bus_bits $block $bus]
}
set east_start [expr {$die_width - 1.0}]
set west_end [place_row $block $inputs $east_start -1 0.1]
puts [format "pin plan: %d inputs on the south edge from x = %.3f to %.3f um" [llength $inputs] $west_end $east_start]

# outputs, centred on the north edge
set outputs [concat [bus_bits $block out_valid] [bus_bits $block out_stat] [bus_bits $block out_data]]
set west_start [expr {($die_width - 0.108 * [llength $outputs]) / 2.0}]
set east_end [place_row $block $outputs $west_start 1 [expr {$die_height - 0.1}]]
puts [format "pin plan: %d outputs on the north edge from x = %.3f to %.3f um" [llength $outputs] $west_start $east_end]

# a port left out of the plan would be placed anywhere by the pin placer
foreach port [$block getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 902 "pin plan: port [$port getName] has no place"
  }
}
