# Engine after the clock tree: the tile branch, the SRAMs on the register tree, the
# tree balanced to the tiles' own registers, then timing repair

source [file join [file dirname [info script]] .. common slack_summary.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc add_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# tiles and SRAMs held off the tree by cts.tcl
set tile_pins {}
set sram_pins {}
foreach entry $::held_clock_pins {
  lassign $entry name terminal old_net
  set pin [[$block findInst $name] findITerm $terminal]
  if {$terminal eq "core_clk"} {
    lappend tile_pins $pin
  } else {
    lappend sram_pins [list $pin $old_net]
  }
}

# Tile branch
# One BUFx12 beside each tile's clock pin, just inside the band, two half buffers
# in the band strips between the column pairs, and a root at the centre channel
# under the clock port. The branch is short, so the tiles' registers, which sit
# a tile tree further on, end up near the top's own.
set clock_net [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set north_pin_y {}
foreach pin $tile_pins {
  lappend north_pin_y [lindex [pin_centre $pin] 1]
}
set north_pin_y [lsort -real $north_pin_y]
set band_low [lindex $north_pin_y 0]
set band_high [lindex $north_pin_y end]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set root_y [expr {$band_high - 3.0}]
set trunk [odb::dbNet_create $block tile_clk_trunk]
$trunk setSigType CLOCK
add_buffer tile_clk_root $buffer_master $centre_x $root_y $clock_net $trunk
foreach side {west east} {
  set half_net [odb::dbNet_create $block tile_clk_$side]
  $half_net setSigType CLOCK
  set xs {}
  set members {}
  foreach pin $tile_pins {
    lassign [pin_centre $pin] x y
    if {($side eq "west") == ($x < $centre_x)} {
      lappend xs $x
      lappend members $pin
    }
  }
  set half_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  add_buffer tile_clk_half_$side $buffer_master $half_x $root_y $trunk $half_net
  foreach pin $members {
    lassign [pin_centre $pin] x y
    set inst_name [[$pin getInst] getName]
    set leaf_net [odb::dbNet_create $block tile_clk_leaf_[string map {[ _ ] _ . _} $inst_name]]
    $leaf_net setSigType CLOCK
    set leaf_y [expr {$y > $band_middle ? $y - 1.5 : $y + 1.5}]
    add_buffer tile_clk_leaf_[string map {[ _ ] _ . _} $inst_name] $buffer_master $x $leaf_y $half_net $leaf_net
    $pin connect $leaf_net
  }
}
puts "clock tree: tile branch of [llength $tile_pins] leaves from tile_clk_root at ([format %.1f $centre_x], [format %.1f $root_y]) um"

# SRAMs
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the net
# that drives the nearest leaf buffer of the trees of its old net (for the plain
# clock, the register tree core_clk_regs and the clock gates' tree core_clk,
# which the builder balances to each other). It then sits at the depth of the
# registers' leaves, with a short wire of its own, where sharing a leaf left the
# query SRAMs 56 um from theirs and 200 ps late. A net whose tree has no leaf
# takes the pin back.
proc tree_leaves {net_name} {
  set tree [expr {$net_name eq "core_clk" ? "core_clk_regs" : $net_name}]
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {![string match clkbuf_leaf_* [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set leaf_net [[$output getNet] getName]
    if {[string match "*_$tree" $leaf_net] || ($net_name eq "core_clk" && [string match "*_core_clk" $leaf_net])} {
      lappend leaves [list [$inst getLocation] [[$inst findITerm A] getNet]]
    }
  }
  return $leaves
}
set sram_index 0
foreach entry $sram_pins {
  lassign $entry pin old_net
  lassign [pin_centre $pin] pin_x pin_y
  set best ""
  foreach leaf [tree_leaves $old_net] {
    lassign $leaf location net
    set distance [expr {abs([lindex $location 0] / double($dbu) - $pin_x) + abs([lindex $location 1] / double($dbu) - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    $pin connect [$block findNet $old_net]
    puts "clock tree: [[$pin getInst] getName] back on $old_net, which has no leaf buffer"
    continue
  }
  set sram_net [odb::dbNet_create $block sram_clk_$sram_index]
  $sram_net setSigType CLOCK
  set outside [expr {[[$pin getInst] getOrient] eq "MY" ? 2.0 : -2.0}]
  add_buffer sram_clk_buffer_$sram_index $buffer_master [expr {$pin_x + $outside}] $pin_y [lindex $best 1] $sram_net
  $pin connect $sram_net
  puts [format "clock tree: %s on its own buffer from %s, %.1f um from that net's leaf" [[$pin getInst] getName] \
    [[lindex $best 1] getName] [lindex $best 0]]
  incr sram_index
}
global_connect

# Port budgets count from the tree's mean arrival once it is built, so the
# constraints are read again now. The flow wrote them with ideal clocks.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# The tiles' registers sit the tile's own mean insertion behind the tile clock pins
# (TILE_CLOCK_INSERTION, from the routed tile). Buffers go ahead of whichever side
# arrives early, one at a time, until the two means are within a buffer's delay.
set stream [open $::env(TILE_CLOCK_INSERTION)]
set tile_insertion [lindex [read $stream] 1]
close $stream

proc group_means {tile_pins} {
  set tiles {}
  set others {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "score_tile"} {
      lappend tiles $arrival
    } else {
      lappend others $arrival
    }
  }
  if {[llength $tiles] != 8} {
    utl::error FLW 921 "clock balance: [llength $tiles] of 8 tile clock pins have an arrival"
  }
  return [list [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles]}] [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]]
}

# Each side's head is the input that the clock port drives for it: the tile root,
# or the roots of the builder's trees. A delay buffer goes between the port and
# the head of the early side, and becomes that side's head.
set tile_heads [list [[$block findInst tile_clk_root] findITerm A]]
set engine_heads {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getName] ne "tile_clk_root"} {
    lappend engine_heads $iterm
  }
}
set chain 0
for {set step 0} {$step < 40} {incr step} {
  lassign [group_means $tile_pins] tile_mean engine_mean
  set gap [expr {$tile_mean + $tile_insertion - $engine_mean}]
  puts [format "clock balance: tile pins %.1f ps + tile tree %.1f ps against the engine's registers %.1f ps, gap %.1f ps" \
    $tile_mean $tile_insertion $engine_mean $gap]
  # a BUFx4 step is about 25 ps, so half of it is as close as the chain gets
  if {abs($gap) <= 15.0} {
    break
  }
  set early [expr {$gap > 0 ? "engine" : "tile"}]
  set delayed_net [odb::dbNet_create $block core_clk_delay_$chain]
  $delayed_net setSigType CLOCK
  lassign [pin_centre [[$block findInst tile_clk_root] findITerm A]] x y
  set delay [add_buffer core_clk_delay_$chain $delay_master $x [expr {$y - 1.0 - $chain * 0.27}] $clock_net $delayed_net]
  set heads [expr {$early eq "engine" ? $engine_heads : $tile_heads}]
  foreach iterm $heads {
    $iterm disconnect
    $iterm connect $delayed_net
  }
  if {$early eq "engine"} {
    set engine_heads [list [$delay findITerm A]]
  } else {
    set tile_heads [list [$delay findITerm A]]
  }
  incr chain
  global_connect
  estimate_parasitics -placement
}
puts "clock balance: $chain delay buffers after the clock port"

report_stage_slack "clock tree, before repair"
report_clock_groups "clock tree"

# setup at the slow corner and hold at the fast one, both corners loaded
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack "clock tree, after repair"
report_clock_groups "clock tree, after repair"
