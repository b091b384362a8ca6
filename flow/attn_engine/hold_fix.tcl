# Engine: hold repair on the global route's estimate, by delay buffers ahead of the
# failing endpoints
#
# Sourced at the end of groute_repair.tcl. The resizer's hold repair on this estimate legalizes and
# reroutes as it goes, and at this size it ran for over 90 minutes without ending
# (runs/top-08-sram-buffers.rst); a repair on the detailed-routed database could not
# be routed again incrementally (runs/top-09-post-route-eco-trial.rst). Here each
# endpoint whose hold slack at either corner is under HOLD_FIX_MARGIN (12 ps) gets a
# chain of BUFx2 (RVT) on its hold path, on the first pin back from the endpoint whose
# setup slack leaves room for the chain, and the new nets are routed in the global
# route's incremental mode. A pass reads the slack again; at most HOLD_FIX_PASSES
# passes (3).
#
# Tried on the global-route database of runs/top-10-first-detailed-route.rst
# with one pass at a 15 ps margin: hold went from -52.1 ps (SS) and -34.3 ps (FF) to
# -13.3 and -22.6 ps at five endpoints, setup unchanged, with 2,969 buffers
# (runs/top-11-leaf-balance.rst). The count per endpoint takes 10 ps a buffer at FF
# and 20 ps at SS, and the setup room 40 ps a buffer at SS. With 30 ps a buffer and
# every chain on the endpoint, the intake's beat registers, whose D pins also take
# fill_tvalid's select, lost up to 157 ps of setup on the detailed route
# (runs/top-22-east-port-region.rst).

proc hold_fix_endpoints {margin} {
  # endpoint pin name -> worst hold slack over the corners, in ps, and the pins of
  # that corner's path from the endpoint back to its start
  set worst [dict create]
  set path_pins [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      dict set corners_of $name $corner $slack
      if {![dict exists $worst $name] || [dict get $worst $name] > $slack} {
        dict set worst $name $slack
        dict set path_pins $name [[$path_end path] pins]
      }
    }
  }
  return [list $worst [expr {[info exists corners_of] ? $corners_of : {}}] $path_pins]
}

# The input pins of a hold path from its endpoint back to the output of the register
# or block that starts it, at most six, each as its timing pin and its database pin
proc hold_fix_candidates {path_pins} {
  set candidates {}
  foreach pin $path_pins {
    if {[$pin is_top_level_port]} {
      break
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {[[$inst getMaster] findMTerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        break
      }
      continue
    }
    lappend candidates [list $pin $iterm]
    if {[llength $candidates] == 6} {
      break
    }
  }
  return $candidates
}

proc hold_fix_pass {pass margin} {
  set block [ord::get_db_block]
  lassign [hold_fix_endpoints $margin] worst per_corner path_pins
  set inserted 0
  set skipped_setup 0
  set skipped_kind 0
  set moved_back 0
  dict for {name slack} $worst {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      # an output port: its budget is the specification's, and it is left as it is
      incr skipped_kind
      continue
    }
    set count 1
    foreach {corner step} {fast 10.0 slow 20.0} {
      if {[dict exists $per_corner $name $corner]} {
        set need [expr {int(ceil(($margin - [dict get $per_corner $name $corner]) / $step))}]
        set count [expr {max($count, $need)}]
      }
    }
    # The chain goes on the first input pin of the path, from the endpoint back, whose
    # setup slack leaves room for the whole chain, or else on the pin with the most
    # room, as far as that goes. An endpoint that shares its D pin with a setup-critical path, as
    # the intake's beat registers do with fill_tvalid's select, then gets its delay on
    # the branch of the early data alone.
    set iterm ""
    set best_room 0
    set index 0
    foreach candidate [hold_fix_candidates [dict get $path_pins $name]] {
      lassign $candidate candidate_pin candidate_iterm
      set setup [get_property $candidate_pin slack_max]
      if {$setup eq "" || ![string is double $setup]} {
        set setup 1e9
      }
      set room [expr {int(floor(($setup - 20.0) / 40.0))}]
      if {$room > $best_room} {
        set best_room $room
        set iterm $candidate_iterm
        set best_index $index
      }
      if {$room >= min($count, 4)} {
        break
      }
      incr index
    }
    if {$iterm eq ""} {
      incr skipped_setup
      continue
    }
    if {$best_index > 0} {
      incr moved_back
    }
    set count [expr {min($count, $best_room)}]
    set count [expr {min($count, 4)}]
    # the chain is made in the database (insert_buffer needs the legalizer set up),
    # each buffer between the pin's net and the pin, at the pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set k 0} {$k < $count} {incr k} {
      set base hold_fix_${pass}_$inserted
      set net [$iterm getNet]
      set new_net [odb::dbNet_create $block ${base}_net]
      set buffer [odb::dbInst_create $block $::hold_fix_master $base]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $iterm connect $new_net
      incr inserted
    }
  }
  puts "hold fix: pass $pass, [dict size $worst] endpoints under $margin ps, $inserted buffers,\
    $moved_back chains ahead of the endpoint, $skipped_setup left for want of setup room, $skipped_kind ports left"
  return $inserted
}

set ::hold_fix_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_fix_margin [expr {[info exists ::env(HOLD_FIX_MARGIN)] ? $::env(HOLD_FIX_MARGIN) : 12.0}]
set hold_fix_passes [expr {[info exists ::env(HOLD_FIX_PASSES)] ? $::env(HOLD_FIX_PASSES) : 3}]
for {set pass 0} {$pass < $hold_fix_passes} {incr pass} {
  global_route -start_incremental
  set inserted [hold_fix_pass $pass $hold_fix_margin]
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_fix_$pass.rpt
  estimate_parasitics -global_routing
  report_stage_slack "global route, hold fix pass $pass"
  if {!$inserted} {
    break
  }
}
