# Engine scan chains: flops of one clock branch kept together within each stretch of a chain
#
# The chains follow the placement, so neighbours in a chain often hang on different
# clock gates, whose trees end up to 90 ps apart after the clock tree. Each such
# QN-to-SI hop is a hold miss in shift mode: on the top built from commit 05e58be,
# 1,503 of the clock tree's 2,633 hold buffers drove SI pins, and the global route
# could not clear its overflow in the band (runs/top-21-ring-status.rst). Within each
# stretch of SCAN_REGROUP_SPAN (16) flops, which lie close together, the flops are
# regrouped by the clock net at their CLK pin, in the order the nets first appear,
# so that a stretch crosses from one branch to the next at most once per net. A
# synchronizer's first stage stays right ahead of the stage it feeds.

set block [ord::get_db_block]
set span [expr {[info exists ::env(SCAN_REGROUP_SPAN)] ? $::env(SCAN_REGROUP_SPAN) : 16}]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_FIRST_STAGE)] ? $::env(SCAN_SYNC_FIRST_STAGE) : "*first_stage*"}]

# The next stage of a chain from a net, through the buffers that the placement's
# repairs put on scan nets: {flop net} for the scan flop whose SI is on that net, or
# {end net} where the path reaches a scan_out port.
proc next_stage {start} {
  set found {}
  set visit [list $start]
  while {[llength $visit]} {
    set net [lindex $visit 0]
    set visit [lrange $visit 1 end]
    foreach port [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$port getName]]} {
        lappend found [list end $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list $inst $net]
        }
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend visit $output
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 961 "scan regroup: [llength $found] scan stages follow net [$start getName]"
  }
  return [lindex $found 0]
}

set crossings_before 0
set crossings_after 0
set chains 0
foreach entry $::env(SCAN_CHAINS) {
  set index [lindex [split $entry :] 1]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    utl::error FLW 960 "scan regroup: no port scan_in\[$index\]"
  }

  # the chain as it was stitched, with the net on each SI
  set chain {}
  set si_net [dict create]
  lassign [next_stage [$port getNet]] flop net
  while {$flop ne "end"} {
    lappend chain $flop
    dict set si_net $flop $net
    if {[llength $chain] > 100000} {
      utl::error FLW 962 "scan regroup: the chain from [$port getName] does not end"
    }
    lassign [next_stage [[$flop findITerm QN] getNet]] flop net
  }
  if {![llength $chain]} {
    utl::error FLW 963 "scan regroup: [$port getName] reaches no scan flop"
  }

  # the net that carries each flop's QN to its successor in the chain
  set scan_out [dict create]
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    dict set scan_out [lindex $chain $index] [dict get $si_net [lindex $chain [expr {$index + 1}]]]
  }
  incr chains

  # units: a synchronizer's first stage with the flop after it
  set units {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set flop [lindex $chain $index]
    if {[string match $sync_pattern [$flop getName]]} {
      if {$index + 1 >= [llength $chain]} {
        utl::error FLW 967 "scan regroup: [$flop getName] ends its chain"
      }
      incr index
      lappend units [list $flop [lindex $chain $index]]
    } else {
      lappend units [list $flop]
    }
  }

  # Regroup each stretch by the clock net of its flops. The last flop stays last, so
  # that the path to scan_out is left as it is.
  set ordered {}
  set tail [lindex $units end]
  set units [lrange $units 0 end-1]
  for {set start 0} {$start < [llength $units]} {incr start $span} {
    set stretch [lrange $units $start [expr {$start + $span - 1}]]
    set groups [dict create]
    foreach unit $stretch {
      set clock [[[lindex $unit end] findITerm CLK] getNet]
      dict lappend groups [expr {$clock eq "NULL" ? "" : [$clock getName]}] $unit
    }
    dict for {clock members} $groups {
      lappend ordered {*}$members
    }
  }
  lappend ordered $tail
  set flops [concat {*}$ordered]
  if {[llength $flops] != [llength $chain]} {
    utl::error FLW 964 "scan regroup: [$port getName] has [llength $chain] flops but [llength $flops] after regrouping"
  }

  # count the hops between clock nets before and after
  foreach list [list $chain $flops] counter {crossings_before crossings_after} {
    set previous ""
    foreach flop $list {
      set clock [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $clock ne $previous} {
        incr $counter
      }
      set previous $clock
    }
  }

  # stitch again, each SI on the net that carried its new predecessor's QN to the
  # old successor
  set previous [dict get $si_net [lindex $chain 0]]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    if {[dict exists $scan_out $flop]} {
      set previous [dict get $scan_out $flop]
    }
  }
}
puts "scan regroup: $chains chains, hops between clock nets $crossings_before before and $crossings_after after"
