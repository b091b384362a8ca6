# Engine after the clock tree: SRAMs onto the register tree, constraints against
# the tree, timing repair

source [file join [file dirname [info script]] .. common slack_summary.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]

# leaf buffers of the register tree, with their output nets
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend leaves [list [$inst getLocation] [$output getNet]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 920 "clock tree: no leaf buffers to take the SRAM clock pins"
}

# each SRAM clock pin onto the nearest leaf net
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf location net
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $pin connect [lindex $best 1]
  puts [format "clock tree: %s clk on %s, %.1f um away" $name [[lindex $best 1] getName] \
    [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again now. The flow wrote them with ideal clocks.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_slack "clock tree, before repair"
report_clock_groups "clock tree"

# setup at the slow corner and hold at the fast one, both corners loaded
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack "clock tree, after repair"
