# Engine: hold repair on the global route's estimate, by delay buffers ahead of the
# failing endpoints
#
# Sourced at the end of groute_repair.tcl. The resizer's hold repair on this estimate legalizes and
# reroutes as it goes, and at this size it ran for over 90 minutes without ending
# (runs/top-08-sram-buffers.rst); a repair on the detailed-routed database could not
# be routed again incrementally (runs/top-09-post-route-eco-trial.rst). Here each
# endpoint whose hold slack at either corner is under HOLD_FIX_MARGIN (12 ps) gets a
# chain of BUFx2 (RVT) ahead of its pin, as long as its setup slack leaves room for
# the chain, and the new nets are routed in the global route's incremental mode. A
# pass reads the slack again; at most HOLD_FIX_PASSES passes (3).
#
# Tried on the global-route database of runs/top-10-first-detailed-route.rst
# with one pass at a 15 ps margin: hold went from -52.1 ps (SS) and -34.3 ps (FF) to
# -13.3 and -22.6 ps at five endpoints, setup unchanged, with 2,969 buffers
# (runs/top-11-leaf-balance.rst). The count per endpoint takes 10 ps a buffer at FF
# and 20 ps at SS, and the setup room 30 ps a buffer at SS.

proc hold_fix_endpoints {margin} {
  # endpoint pin name -> worst hold slack over the corners, in ps
  set worst [dict create]
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pin [$path_end pin]
      set name [get_full_name $pin]
      set slack [sta::time_sta_ui [$path_end slack]]
      dict set corners_of $name $corner $slack
      if {![dict exists $worst $name] || [dict get $worst $name] > $slack} {
        dict set worst $name $slack
      }
    }
  }
  return [list $worst [expr {[info exists corners_of] ? $corners_of : {}}]]
}

proc hold_fix_pass {pass margin} {
  set block [ord::get_db_block]
  lassign [hold_fix_endpoints $margin] worst per_corner
  set inserted 0
  set skipped_setup 0
  set skipped_kind 0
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
    set setup [get_property $pin slack_max]
    if {$setup eq "" || ![string is double $setup]} {
      set setup 1e9
    }
    set room [expr {int(floor(($setup - 20.0) / 30.0))}]
    if {$room < 1} {
      incr skipped_setup
      continue
    }
    set count [expr {min($count, $room, 4)}]
    # the chain is made in the database (insert_buffer needs the legalizer set up),
    # each buffer between the pin's net and the pin, at the pin
    set iterm [sta::sta_to_db_pin $pin]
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
    $skipped_setup left for want of setup room, $skipped_kind ports left"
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
