# Engine: timing and slew ECO on the routed database, with an incremental route of the
# changed nets only (a trial, not in the flow yet)
#
# Tried on the routed top of runs/top-13-channel-blockages.rst through the flow's run
# target (ECO_DB, ECO_SDC, ECO_SPEF from the sign-off's SS extraction, ECO_OUT,
# ECO_DRC_REPORT, ECO_CLOCK_SLEW_PS = 75): 91 buffers and 41 resized cells for 217 slew
# misses, 4 cells to a faster Vt for setup, 123 hold buffers and 4 clock leaf drivers,
# 497 nets to route again; the detailed route's first iteration ended with 8,818
# violations after 35 minutes on 8 threads, and the run was stopped.
#
# Reads the routed database and the sign-off's extraction of it, repairs slew and
# capacitance, then setup, then hold, upsizes the drivers of clock leaves over the slew
# limit, and routes again only the nets whose pins were added, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

set ::env(HOLD_FIX_PASSES) 0
source [file join [file dirname [info script]] hold_fix.tcl]
source [file join [file dirname [info script]] .. common slack_summary.tcl]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
report_stage_slack "routed, before the ECO"

set block [ord::get_db_block]
array set master_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# slew and capacitance, then setup with a small margin, then hold
repair_design -verbose
repair_timing -setup -setup_margin 5 -skip_pin_swap -verbose
set inserted [hold_fix_pass eco $hold_fix_margin]

# Clock leaves over the slew limit get the next stronger buffer of their family.
set upsized 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew < $::env(ECO_CLOCK_SLEW_PS)} {
    continue
  }
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    set name [[$inst getMaster] getName]
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $name -> size vt] && $size < 24} {
      set stronger [expr {$size < 12 ? 12 : 24}]
      set master [[ord::get_db] findMaster BUFx${stronger}f_ASAP7_75t_$vt]
      if {$master eq "NULL"} {
        set master [[ord::get_db] findMaster BUFx${stronger}_ASAP7_75t_$vt]
      }
      if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr upsized
      }
    }
  }
}
puts "route ECO: $upsized clock leaf drivers upsized"

# Only new and resized cells may move while they are legalized.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new or resized cell is routed again.
set nets {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend nets $net
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "route ECO: [llength $changed_insts] cells added or resized ($inserted hold buffers), [llength $nets] nets routed again"

detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
