# Outline and pin tables of a routed level for the integration notes
#
# usage: TABLES_DB=DB TABLES_OUT=RST TABLES_RUN=LABEL openroad -no_init -exit integration_tables.tcl

foreach variable {TABLES_DB TABLES_OUT TABLES_RUN} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts stderr "integration_tables: $variable is not set"
    exit 1
  }
}
if {![file exists $::env(TABLES_DB)]} {
  puts stderr "integration_tables: no database $::env(TABLES_DB)"
  exit 1
}
read_db $::env(TABLES_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# an integer with thousands separators
proc thousands {value} {
  set digits [format %.0f $value]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $digits {\1,\2} digits]} {}
  return $digits
}

# the die edge that a pin box touches
proc edge_of {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

# rows of a simple reStructuredText table, columns as wide as their widest cell
proc rst_table {caption header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set lines [list ".. table:: $caption" ""]
  foreach line [list $rule [format_row $widths $header] $rule] {
    lappend lines "   $line"
  }
  foreach row $rows {
    lappend lines "   [format_row $widths $row]"
  }
  lappend lines "   $rule" ""
  return [join $lines "\n"]
}

proc format_row {widths cells} {
  set parts {}
  foreach width $widths cell $cells {
    lappend parts [format "%-*s" $width $cell]
  }
  return [string trimright [join $parts " "]]
}

# outline
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set die_w [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_h [expr {([$die yMax] - [$die yMin]) / $dbu}]
set outline [list \
  [list die "[um [expr {[$die xMax] - [$die xMin]}]] x [um [expr {[$die yMax] - [$die yMin]}]] um" \
    "[thousands [expr {$die_w * $die_h}]] um2, aspect [format %.2f [expr {$die_w / $die_h}]]"] \
  [list core "[um [expr {[$core xMax] - [$core xMin]}]] x [um [expr {[$core yMax] - [$core yMin]}]] um" \
    "from ([um [$core xMin]], [um [$core yMin]]) um"] \
  [list "standard cells" [thousands $cells] "fill, tap and decap cells not counted"]]
dict for {name count} $macros {
  lappend outline [list "``$name``" $count "macros"]
}

# signal pins, grouped by bus and edge
set groups {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group [regsub {\[[0-9]+\]$} $name {}]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    lappend unplaced $name
    continue
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge in {west east}} {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
  }
  set key [list $group $edge]
  dict lappend groups $key [list $position [[$box getTechLayer] getName] [string tolower [$bterm getIoType]]]
}
if {[llength $unplaced]} {
  puts stderr "integration_tables: [llength $unplaced] pins of $design have no shape, first [lindex $unplaced 0]"
  exit 1
}

set pin_rows {}
dict for {key pins} $groups {
  lassign $key group edge
  set positions [lmap pin $pins {lindex $pin 0}]
  set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
  set directions [lsort -unique [lmap pin $pins {lindex $pin 2}]]
  lappend pin_rows [list $edge [tcl::mathfunc::min {*}$positions] "``$group``" [join $directions ", "] \
    [llength $pins] [join $layers ", "] [um [tcl::mathfunc::min {*}$positions]] [um [tcl::mathfunc::max {*}$positions]]]
}
set pin_rows [lsort -command {apply {{a b} {
  set order {north 0 east 1 south 2 west 3 inside 4}
  set by_edge [expr {[dict get $order [lindex $a 0]] - [dict get $order [lindex $b 0]]}]
  if {$by_edge != 0} {
    return $by_edge
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}}} $pin_rows]
set pin_rows [lmap row $pin_rows {concat [lindex $row 0] [lrange $row 2 end]}]

# supply pins
set supply_rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
      incr count
    }
  }
  lappend supply_rows [list "``[$bterm getName]``" [string tolower [$bterm getSigType]] \
    [join [lmap {layer shapes} $layers {format "%s (%d shapes)" $layer $shapes}] ", "]]
}
if {![llength $supply_rows]} {
  puts stderr "integration_tables: $design has no supply pins"
  exit 1
}

set out [open $::env(TABLES_OUT) w]
puts $out ".. Generated by scripts/integration_tables.tcl (make integration-tables) from the routed"
puts $out "   database of $::env(TABLES_RUN); do not edit."
puts $out ""
puts $out [rst_table "$design outline" {item size note} $outline]
puts $out [rst_table "$design signal pins; positions along the edge, from the south-west corner" \
  {edge pins dir bits layers from to} $pin_rows]
puts -nonewline $out [rst_table "$design supply pins" {net use "layers"} $supply_rows]
close $out
puts "integration_tables: $design, [llength $pin_rows] pin groups, [llength $supply_rows] supply nets, written to $::env(TABLES_OUT)"
