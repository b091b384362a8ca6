# Flat timing of the engine with its eight tiles in OpenSTA, one corner and one mode
# a session: setup, hold, and the core_clk insertion delay and skew at every register

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TILE_NETLIST FLAT_TILE_SPEF FLAT_SDC} {
  if {![file exists $::env($name)]} {
    error "flat timing: $name $::env($name) is missing"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

# the specification's limits, in ps
set insertion_limit [expr {[info exists ::env(FLAT_INSERTION_LIMIT_PS)] ? $::env(FLAT_INSERTION_LIMIT_PS) : 595}]
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT_PS)] ? $::env(FLAT_SKEW_LIMIT_PS) : 100}]

# cells of this corner only; the tile is read as its netlist, not its view
set libraries [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach library $libraries {
  if {![string match *score_tile* [file tail $library]]} {
    read_liberty $library
  }
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design attn_engine

set tiles [get_cells -filter "ref_name == score_tile" *]
if {[llength $tiles] != 8} {
  error "flat timing: [llength $tiles] score_tile instances, 8 expected"
}

# The parasitics come ahead of the constraints, because the port budgets count from the
# tree's mean arrival, which the constraints measure when they are read.
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# constraints of the routed engine, with port budgets against the built tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# clock gates
# OpenSTA passes no rising edge through an ASAP7 ICG whose SE is held at 1, because the
# true condition of the cell's falling-edge arcs then disables its one rising arc. We set
# the gates' SE pins unknown, so that each gate keeps the arcs that it has in func mode,
# while scan_en stays held at the port and at every scan flop (a generated clock on GCLK
# would trace its latency through the same disabled arc, and start at zero).
set gates [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*" *]
set gate_test_pins [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
if {[llength $gate_test_pins] != [llength $gates]} {
  error "flat timing: [llength $gates] clock gates but [llength $gate_test_pins] SE pins"
}
if {[llength $gates]} {
  set_logic_dc $gate_test_pins
}
puts "flat timing: $mode $corner [llength $gates] clock gates with SE unknown"

set report [open $::env(FLAT_REPORT) w]
set failures 0
proc result {report status text} {
  puts "flat timing: $status $text"
  puts $report "$status $text"
}

# setup and hold
foreach {side name} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max -0.000001]]
  set text [format "%s %s %s: worst slack %.1f ps, %d failing endpoints" $mode $corner $name $worst $failing]
  if {$worst < 0} {
    incr failures
    result $report FAIL $text
  } else {
    result $report PASS $text
  }
}

# insertion and skew over every core_clk register, SRAM and tile register included
# A pin that the clock does not reach has no arrival, or an infinite one (behind a
# clock gate whose enable is tied high, for example). Such pins are counted and fail
# the check: they are not timed.
set arrivals {}
set unreached {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || [string match -nocase *inf* $arrival]} {
    lappend unreached [get_full_name $pin]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $unreached]} {
  incr failures
  result $report FAIL [format "%s %s unreached: %d clock pins without a finite arrival, first %s" $mode $corner \
    [llength $unreached] [lindex $unreached 0]]
}
if {[llength $arrivals] < 1000} {
  incr failures
  result $report FAIL "only [llength $arrivals] core_clk register clock pins found"
} else {
  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set text [format "%s %s insertion: %d clock pins, latest %.1f ps at %s (limit %s)" $mode $corner \
    [llength $arrivals] $latest $latest_pin $insertion_limit]
  if {$latest > $insertion_limit} {
    incr failures
    result $report FAIL $text
  } else {
    result $report PASS $text
  }
  set text [format "%s %s skew: %.1f ps, earliest %.1f ps at %s (limit %s)" $mode $corner $skew \
    $earliest $earliest_pin $skew_limit]
  if {$skew > $skew_limit} {
    incr failures
    result $report FAIL $text
  } else {
    result $report PASS $text
  }
}

puts $report "\nworst setup paths"
close $report
report_checks -path_delay max -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(FLAT_REPORT)
report_checks -path_delay max -fields {slew cap} -digits 1 >> $::env(FLAT_REPORT)

if {$failures} {
  error "flat timing: $failures checks failed at $mode $corner"
}
puts "flat timing: $mode $corner passed"
