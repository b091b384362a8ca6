# Engine after the clock tree: the tile branch, the tree balanced to the tiles' own
# registers, then timing repair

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

# tiles held off the tree by cts.tcl
set tile_pins {}
foreach entry $::held_clock_pins {
  lassign $entry name terminal old_net
  lappend tile_pins [[$block findInst $name] findITerm $terminal]
}

# The builder's trees start at the loads that it left on the clock port's net. They
# are the engine side's heads for the balance below, kept before the tile branch
# joins that net and the repeaters change it.
set engine_heads {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend engine_heads $iterm
  }
}
if {![llength $engine_heads]} {
  utl::error FLW 922 "clock balance: the clock port drives none of the builder's trees"
}

# Tile branch
# An H-tree in the band: a root in the key buffer's middle channel at the band's
# half height, a buffer in each of the band's two strips above it, one in each strip
# between the clock pins of a column pair, and a leaf beside each tile's clock pin.
# Every level's wires are of one length on both sides, so the eight tile pins see
# the same tree, and the tiles' registers, which sit a tile tree further on, can be
# balanced against the top's own as one group.
set clock_net [[$block findBTerm core_clk] getNet]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set pin_ys {}
foreach pin $tile_pins {
  lappend pin_ys [lindex [pin_centre $pin] 1]
}
set pin_ys [lsort -real $pin_ys]
set band_low [lindex $pin_ys 0]
set band_high [lindex $pin_ys end]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set strip_y [dict create north [expr {$band_high - 4.5}] south [expr {$band_low + 4.5}]]

proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

set trunk [clock_net_create tile_clk_trunk_net]
add_buffer tile_clk_root $buffer_master $centre_x $band_middle $clock_net $trunk
foreach row {north south} {
  set row_net [clock_net_create tile_clk_${row}_net]
  add_buffer tile_clk_$row $buffer_master $centre_x [dict get $strip_y $row] $trunk $row_net
  foreach side {west east} {
    set members {}
    set xs {}
    foreach pin $tile_pins {
      lassign [pin_centre $pin] x y
      if {($y > $band_middle) == ($row eq "north") && ($x < $centre_x) == ($side eq "west")} {
        lappend members $pin
        lappend xs $x
      }
    }
    if {[llength $members] != 2} {
      utl::error FLW 924 "tile clock branch: [llength $members] tile clock pins in the $row $side quarter"
    }
    set quarter_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
    set quarter_net [clock_net_create tile_clk_${row}_${side}_net]
    add_buffer tile_clk_${row}_$side $buffer_master $quarter_x [dict get $strip_y $row] $row_net $quarter_net
    foreach pin $members {
      lassign [pin_centre $pin] x y
      set leaf_name tile_clk_leaf_[string map {[ _ ] _ . _ \\ {}} [[$pin getInst] getName]]
      set leaf_net [clock_net_create ${leaf_name}_net]
      set leaf_y [expr {$row eq "north" ? $y - 1.5 : $y + 1.5}]
      add_buffer $leaf_name $buffer_master $x $leaf_y $quarter_net $leaf_net
      $pin connect $leaf_net
    }
  }
}
puts "clock tree: tile H-tree of [llength $tile_pins] leaves from tile_clk_root at ([format %.1f $centre_x], [format %.1f $band_middle]) um"

# SRAMs
# The builder hangs each SRAM clock pin on a leaf of its macro tree, which can lie
# far from the pin: one such wire took 714 ps after the global route. Each pin gets a
# buffer of its own beside it, so the long wire is a clock net that drives one
# buffer input and gets repeaters below.
set sram_index 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set leaf_net [$pin getNet]
  lassign [pin_centre $pin] pin_x pin_y
  set outside [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
  set sram_net [odb::dbNet_create $block sram_clk_$sram_index]
  $sram_net setSigType CLOCK
  $pin disconnect
  add_buffer sram_clk_buffer_$sram_index $buffer_master [expr {$pin_x + $outside}] $pin_y $leaf_net $sram_net
  $pin connect $sram_net
  incr sram_index
}
puts "clock tree: $sram_index SRAM clock pins on buffers of their own"

# The branch's segments run up to 100 um. Unbuffered, the global route made each of
# them about 300 ps where the placement estimate had 50, so they get repeaters.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50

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

# Each side's head is the first input of its tree: the tile root, or the builder's
# tree roots recorded above. A delay buffer goes in front of each head of the early
# side, beside it, and its input becomes that side's head, so the delay stays where it
# is whatever repeaters now stand between the port and the heads. (Searching for the
# net where the two sides split, as before, found a repeater with a small part of the
# engine behind it once the root moved to the band's middle, and 26 buffers there put
# some registers 600 ps late.)
set tile_heads [list [[$block findInst tile_clk_root] findITerm A]]
puts "clock balance: [llength $engine_heads] heads of the builder's trees against the tile root"

# The means are balanced twice: on the builder's tree, and again after the leaf
# balance (leaf_balance.tcl) has delayed the early leaves of the engine's side.
set chain 0
foreach round {tree leaves} {
  if {$round eq "leaves"} {
    source [file join [file dirname [info script]] leaf_balance.tcl]
  }
  for {set step 0} {$step < 40} {incr step} {
    lassign [group_means $tile_pins] tile_mean engine_mean
    set gap [expr {$tile_mean + $tile_insertion - $engine_mean}]
    puts [format "clock balance: %s, tile pins %.1f ps + tile tree %.1f ps against the engine's registers %.1f ps, gap %.1f ps" \
      $round $tile_mean $tile_insertion $engine_mean $gap]
    # A BUFx4 step is about 25 ps, so half of it is as close as the chain gets. After
    # the leaf balance the engine's latest register sets the insertion, so a gap of
    # up to 20 ps is left rather than delaying every engine register by another step.
    if {abs($gap) <= ($round eq "tree" ? 15.0 : 20.0)} {
      break
    }
    set early [expr {$gap > 0 ? "engine" : "tile"}]
    set new_heads {}
    foreach iterm [expr {$early eq "engine" ? $engine_heads : $tile_heads}] {
      lassign [pin_centre $iterm] x y
      set input_net [$iterm getNet]
      set delayed_net [odb::dbNet_create $block core_clk_delay_${chain}_net]
      $delayed_net setSigType CLOCK
      $iterm disconnect
      $iterm connect $delayed_net
      set delay [add_buffer core_clk_delay_$chain $delay_master $x [expr {$y + 0.27}] $input_net $delayed_net]
      lappend new_heads [$delay findITerm A]
      incr chain
    }
    if {$early eq "engine"} {
      set engine_heads $new_heads
    } else {
      set tile_heads $new_heads
    }
    global_connect
    estimate_parasitics -placement
  }
}
puts "clock balance: $chain delay buffers after the clock port"

report_stage_slack "clock tree, before repair"
report_clock_groups "clock tree"

# Setup at the slow corner, then hold at the fast one, both corners loaded. The
# gated registers spread over about 140 ps of the tree, and the scan paths between
# them take many hold buffers, more than the default limit of 20% of the cells.
#
# Most hold misses are scan shift paths (QN straight to SI) between registers of
# different leaves. With BUFx2 alone the repair put in 4,990 buffers and the global
# route could not clear its overflow. The kit's HB delay cells, which the platform's
# *xp* pattern bars, delay two to three times as much per cell.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 50
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_slack "clock tree, after repair"
report_clock_groups "clock tree, after repair"
