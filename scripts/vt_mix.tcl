# Vt mix and leakage of a database, by threshold flavour (ASAP7 R, L and SL)

# Run with openroad -no_init -exit and VT_MIX_DB naming the database. Macros and
# hardened blocks have no Vt of their own, so they are only counted, and their
# leakage is left out.
#
# With VT_MIX_SPEF and VT_MIX_SDC the worst setup and hold slack of func and
# shift at SS and FF follow (macro views in VT_MACRO_LIBS_SS and _FF). With
# VT_MIX_CHECK set to 1 the script then fails unless SLVT is at most
# VT_MIX_SLVT_MAX percent of the cells (28 by default), RVT at least
# VT_MIX_RVT_MIN percent (30), and every slack is met.

if {![info exists ::env(VT_MIX_DB)] || ![file exists $::env(VT_MIX_DB)]} {
  puts "vt_mix: set VT_MIX_DB to a database"
  exit 1
}
source [file join [file dirname [info script]] .. flow common vt_scenes.tcl]
set flavours {R L SL}
set flavour_names {R RVT L LVT SL SLVT}
set check [expr {[info exists ::env(VT_MIX_CHECK)] && $::env(VT_MIX_CHECK) eq "1"}]
set timing [expr {[info exists ::env(VT_MIX_SDC)] && $::env(VT_MIX_SDC) ne ""}]
if {$timing && (![info exists ::env(VT_MIX_SPEF)] || ![file exists $::env(VT_MIX_SPEF)] || ![file exists $::env(VT_MIX_SDC)])} {
  puts "vt_mix: timing needs VT_MIX_SPEF and VT_MIX_SDC, and one of them is missing"
  exit 1
}
if {$check && !$timing} {
  puts "vt_mix: the check needs the timing, so set VT_MIX_SPEF and VT_MIX_SDC"
  exit 1
}

# Every Vt flavour of the kit's cells at SS and TT for leakage, and at SS and FF
# with the macros' views for timing. The power engine stops on a cell without a
# view in a scene, so the slow macro views stand in both leakage scenes. Macro
# leakage is not counted.
set macro_views [vt_macro_libraries VT_MACRO_LIBS_SS]
set leakage_corners [dict create SS [concat [vt_kit_libraries SS] $macro_views] \
  TT [concat [vt_kit_libraries TT] $macro_views]]
set timing_corners [dict create \
  SS [concat [vt_kit_libraries SS] $macro_views] \
  FF [concat [vt_kit_libraries FF] [vt_macro_libraries VT_MACRO_LIBS_FF]]]
vt_read_design [dict merge $leakage_corners $timing_corners] $::env(VT_MIX_DB) \
  [expr {$timing ? $::env(VT_MIX_SPEF) : ""}]
set_mode leakage
dict for {corner files} $leakage_corners {
  define_scene leakage_$corner -mode leakage -liberty $files
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count, area and leakage by flavour
foreach key [concat $flavours other] {
  dict set count $key 0
  dict set area $key 0.0
  dict set leakage $key SS 0.0
  dict set leakage $key TT 0.0
}
set physical 0
set macros {}
set unknown {}
set counted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    incr physical
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set flavour other
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    lappend unknown [$inst getName]
    continue
  }
  lappend counted $sta_inst $flavour
}

# One corner at a time, because the power engine starts over at every change of corner.
foreach corner {SS TT} {
  set scene [sta::find_scene leakage_$corner]
  foreach {sta_inst flavour} $counted {
    set power [sta::instance_power $sta_inst $scene]
    dict set leakage $flavour $corner [expr {[dict get $leakage $flavour $corner] + [lindex $power 2]}]
  }
}
if {[llength $unknown]} {
  puts "vt_mix: [llength $unknown] cells have no Liberty view, first [lindex $unknown 0]"
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
  puts "vt_mix: no standard cells in $::env(VT_MIX_DB)"
  exit 1
}
set total_area [tcl::mathop::+ {*}[dict values $area]]
set total_ss 0.0
set total_tt 0.0
foreach key [dict keys $count] {
  set total_ss [expr {$total_ss + [dict get $leakage $key SS]}]
  set total_tt [expr {$total_tt + [dict get $leakage $key TT]}]
}

puts "vt_mix: [$block getName] from [file tail $::env(VT_MIX_DB)]"
puts [format "%-6s %8s %7s %11s %7s %14s %14s" flavour cells share "area um2" share "leakage SS uW" "leakage TT uW"]
foreach key [concat $flavours other] {
  if {$key eq "other" && [dict get $count other] == 0} {
    continue
  }
  set label [expr {$key eq "other" ? "other" : [dict get $flavour_names $key]}]
  puts [format "%-6s %8d %6.1f%% %11.1f %6.1f%% %14.3f %14.3f" $label [dict get $count $key] \
    [expr {100.0 * [dict get $count $key] / $cells}] [dict get $area $key] \
    [expr {100.0 * [dict get $area $key] / $total_area}] \
    [expr {1e6 * [dict get $leakage $key SS]}] [expr {1e6 * [dict get $leakage $key TT]}]]
}
puts [format "%-6s %8d %7s %11.1f %7s %14.3f %14.3f" total $cells "" $total_area "" [expr {1e6 * $total_ss}] [expr {1e6 * $total_tt}]]
puts "physical-only cells (taps, fill, decap), not counted above: $physical"
if {[llength $macros]} {
  puts "macros and hardened blocks, not counted above: [llength $macros]"
}

# figures for the run table
set slvt_pct [expr {100.0 * [dict get $count SL] / $cells}]
set rvt_pct [expr {100.0 * [dict get $count R] / $cells}]
puts [format "FIGURE vt_cells %d" $cells]
foreach key $flavours {
  set label [string tolower [dict get $flavour_names $key]]
  puts [format "FIGURE vt_%s_cells %d" $label [dict get $count $key]]
  puts [format "FIGURE vt_%s_leakage_ss_uw %.3f" $label [expr {1e6 * [dict get $leakage $key SS]}]]
  puts [format "FIGURE vt_%s_leakage_tt_uw %.3f" $label [expr {1e6 * [dict get $leakage $key TT]}]]
}
puts [format "FIGURE vt_slvt_pct %.1f" $slvt_pct]
puts [format "FIGURE vt_rvt_pct %.1f" $rvt_pct]
puts [format "FIGURE leakage_ss_uw %.3f" [expr {1e6 * $total_ss}]]
puts [format "FIGURE leakage_tt_uw %.3f" [expr {1e6 * $total_tt}]]

if {!$timing} {
  exit 0
}

# worst slack of each mode at each corner, with the extracted parasitics
set failures {}
set scenes [vt_define_scenes [dict create func $::env(VT_MIX_SDC) shift $::env(VT_MIX_SDC)] $timing_corners $::env(VT_MIX_SPEF)]
foreach scene $scenes {
  foreach side {max min} name {setup hold} {
    set slack [vt_worst_slack $scene $side]
    puts "FIGURE ${name}_${scene}_ps $slack"
    if {$slack eq "none" || $slack < 0} {
      lappend failures "$name in $scene: $slack ps"
    }
  }
}

if {!$check} {
  exit 0
}
set slvt_max [expr {[info exists ::env(VT_MIX_SLVT_MAX)] ? $::env(VT_MIX_SLVT_MAX) : 28}]
set rvt_min [expr {[info exists ::env(VT_MIX_RVT_MIN)] ? $::env(VT_MIX_RVT_MIN) : 30}]
if {$slvt_pct > $slvt_max} {
  lappend failures [format "SLVT %.1f%% of the cells, over %s%%" $slvt_pct $slvt_max]
}
if {$rvt_pct < $rvt_min} {
  lappend failures [format "RVT %.1f%% of the cells, under %s%%" $rvt_pct $rvt_min]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "vt_mix: FAIL $failure"
  }
  exit 1
}
puts [format "vt_mix: PASS SLVT %.1f%% (at most %s%%), RVT %.1f%% (at least %s%%), setup and hold met in %s" \
  $slvt_pct $slvt_max $rvt_pct $rvt_min [join $scenes {, }]]
