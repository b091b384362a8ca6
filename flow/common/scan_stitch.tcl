# Scan chains stitched by location, after the first global placement

source [file join [file dirname [info script]] util.tcl]

# centre of an instance, in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over vertical stripes, starting at the stripe nearest to start_x
# and moving away from it, so that neighbours in a chain are neighbours on the die.
proc serpentine_order {flops start_x stripe_width} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set stripe [expr {abs($start_x - $x) / $stripe_width}]
    set along [expr {($stripe % 2) ? -$y : $y}]
    lappend keyed [list $stripe $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# One chain as a loop from the scan pins' side of the core and back: out
# through the lower half of its flops, home through the upper half.
proc loop_order {flops near_x stripe_width} {
  set heights [lsort -integer [lmap flop $flops {lindex [centre $flop] 1}]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set outward {}
  set homeward {}
  foreach flop $flops {
    if {[lindex [centre $flop] 1] < $middle} {
      lappend outward $flop
    } else {
      lappend homeward $flop
    }
  }
  return [concat [serpentine_order $outward $near_x $stripe_width] \
    [lreverse [serpentine_order $homeward $near_x $stripe_width]]]
}

# The flops that a flop feeds through at most three combinational cells. The
# second stage of sync_bit takes its first stage through the reset gate, so
# every cell with a Y output is followed, not only buffers and inverters.
proc fed_flop {flop} {
  set found {}
  set visit [list [list [[$flop findITerm QN] getNet] 0]]
  while {[llength $visit]} {
    lassign [lindex $visit 0] net depth
    set visit [lrange $visit 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        if {[[$load getMTerm] getName] eq "D" && $inst ni $found} {
          lappend found $inst
        }
      } elseif {$depth < 3} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend visit [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# A chain input or output port, with its own net. The RTL ties the scan outputs
# low, so their tie cells are dropped here.
proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    flow_fail "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {[$port getIoType] eq "OUTPUT" && $net ne "NULL"} {
    $port disconnect
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          odb::dbInst_destroy $inst
        }
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } elseif {[$net getName] eq $name} {
      $net rename "${name}_tie"
    }
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ORFS skips its first placement when the floorplan has placed every pin, as
# the tile's does, so the cells are placed here for the chains to follow.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Chains of each clock: SCAN_CHAINS holds CLOCKPORT:INDEX for each chain, which
# runs from scan_in[INDEX] to scan_out[INDEX] through flops of that clock only.
# SDFH has only QN, so every stage inverts the shifted data.
set chain_plan {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chain_plan $clock $index
}

# scan flops by clock, and synchronizer first stages
set flops_by_clock {}
set first_stages {}
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGE)] ? $::env(SCAN_SYNC_FIRST_STAGE) : "*first_stage*"}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source_port [$inst findITerm CLK]]
  if {![dict exists $chain_plan $clock]} {
    flow_fail "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  dict lappend flops_by_clock $clock $inst
  if {[string match $sync_pattern [$inst getName]]} {
    lappend first_stages $inst
  }
}

# A synchronizer's first stage goes right ahead of the stage it feeds, so that
# its output reaches only that flop and never a chain end.
set follows {}
foreach first $first_stages {
  set second [fed_flop $first]
  if {[llength $second] != 1} {
    flow_fail "scan stitch: synchronizer stage [$first getName] feeds [llength $second] flops"
  }
  dict set follows [lindex $second 0] $first
}

# SCAN_PIN_SIDE names the core edge (east or west) nearest to the scan pins,
# where every chain starts and ends.
set stripe_width [expr {10 * $dbu}]
set core [$block getCoreArea]
set pin_side [expr {[info exists ::env(SCAN_PIN_SIDE)] ? $::env(SCAN_PIN_SIDE) : "east"}]
set near_x [expr {$pin_side eq "east" ? [$core xMax] : [$core xMin]}]
set buffer_name [expr {[info exists ::env(SCAN_BUFFER_CELL)] ? $::env(SCAN_BUFFER_CELL) : "BUFx2_ASAP7_75t_L"}]
set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL"} {
  flow_fail "scan stitch: no buffer cell $buffer_name"
}

dict for {clock indices} $chain_plan {
  if {![dict exists $flops_by_clock $clock]} {
    flow_fail "scan stitch: no scan flops on $clock for chains $indices"
  }

  # Chains take equal horizontal bands of flops, the first band nearest the
  # south edge. A first stage joins the chain of the stage it feeds.
  set banded {}
  foreach flop [dict get $flops_by_clock $clock] {
    if {$flop ni $first_stages} {
      lappend banded [list [lindex [centre $flop] 1] $flop]
    }
  }
  set banded [lmap entry [lsort -integer -index 0 $banded] {lindex $entry 1}]
  set chain_count [llength $indices]
  set total [llength $banded]
  set number 0
  foreach index $indices {
    set band [lrange $banded [expr {$number * $total / $chain_count}] [expr {($number + 1) * $total / $chain_count - 1}]]
    incr number
    if {![llength $band]} {
      flow_fail "scan stitch: chain $index on $clock is empty"
    }
    set chain {}
    foreach flop [loop_order $band $near_x $stripe_width] {
      if {[dict exists $follows $flop]} {
        lappend chain [dict get $follows $flop]
      }
      lappend chain $flop
    }

    # scan_in to the first flop, each QN to the next SI
    set previous [scan_port_net $block "scan_in\[$index\]"]
    foreach flop $chain {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # last QN to scan_out through a buffer of its own
    set out_net [scan_port_net $block "scan_out\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set last [lindex $chain end]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED

    puts "scan stitch: chain $index on $clock, [llength $chain] flops, from [[lindex $chain 0] getName] to [$last getName]"
  }
}
