# Setup and hold of each corner, and the tree's insertion and skew, for the run record

# worst slack, total negative slack and failing endpoints, in ps
proc corner_slack {corner side} {
  set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [$path slack]}]
  }
  set count [llength $failing]

  # find_timing_paths frees the paths of the call before, so each is read at once. It
  # gives one path for each path group, and the worst is the least of them: the first
  # group alone was the reset recovery at the top, 420 ps from the real worst setup.
  set worst_slack ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
    }
  }
  if {$worst_slack eq ""} {
    return [list none 0.0 0]
  }
  return [list [format %.1f $worst_slack] [format %.1f [sta::time_sta_ui $total]] $count]
}

proc report_stage_slack {stage} {
  foreach corner $::env(CORNERS) {
    lassign [corner_slack $corner max] setup_worst setup_total setup_count
    lassign [corner_slack $corner min] hold_worst hold_total hold_count
    puts "slack: $stage, $corner: setup worst $setup_worst ps, total $setup_total ps over $setup_count endpoints;\
      hold worst $hold_worst ps, total $hold_total ps over $hold_count endpoints"
  }
  foreach corner $::env(CORNERS) {
    puts "clock tree: $stage, $corner"
    report_clock_latency -scenes $corner
    report_clock_skew -scenes $corner
  }
}
