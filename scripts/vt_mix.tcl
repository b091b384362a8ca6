# Vt mix and leakage of a database, by threshold flavour (ASAP7 R, L and SL)

# Run with openroad -no_init -exit and VT_MIX_DB naming the database. Macros and
# hardened blocks have no Vt of their own, so they are only counted, and their
# leakage is left out.

if {![info exists ::env(VT_MIX_DB)] || ![file exists $::env(VT_MIX_DB)]} {
  puts "vt_mix: set VT_MIX_DB to a database"
  exit 1
}
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
set flavours {R L SL}
set flavour_names {R RVT L LVT SL SLVT}

# every Vt flavour of the kit's cells at SS and TT
define_corners ss tt
foreach corner {ss tt} {
  set kit_corner [string toupper $corner]
  foreach flavour $flavours {
    set vt [dict get $flavour_names $flavour]
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${kit_corner}_nldm_*.lib*]
    if {[llength $files] != 5} {
      puts "vt_mix: found [llength $files] of the five $vt $kit_corner libraries in $lib_dir"
      exit 1
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
}
read_db $::env(VT_MIX_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count, area and leakage by flavour
foreach key [concat $flavours other] {
  dict set count $key 0
  dict set area $key 0.0
  dict set leakage $key ss 0.0
  dict set leakage $key tt 0.0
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
foreach corner {ss tt} {
  set scene [sta::find_scene $corner]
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
  set total_ss [expr {$total_ss + [dict get $leakage $key ss]}]
  set total_tt [expr {$total_tt + [dict get $leakage $key tt]}]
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
    [expr {1e6 * [dict get $leakage $key ss]}] [expr {1e6 * [dict get $leakage $key tt]}]]
}
puts [format "%-6s %8d %7s %11.1f %7s %14.3f %14.3f" total $cells "" $total_area "" [expr {1e6 * $total_ss}] [expr {1e6 * $total_tt}]]
puts "physical-only cells (taps, fill, decap), not counted above: $physical"
if {[llength $macros]} {
  puts "macros and hardened blocks, not counted above: [llength $macros]"
}

# figures for the run table
puts [format "FIGURE vt_slvt_pct %.1f" [expr {100.0 * [dict get $count SL] / $cells}]]
puts [format "FIGURE vt_rvt_pct %.1f" [expr {100.0 * [dict get $count R] / $cells}]]
puts [format "FIGURE leakage_ss_uw %.3f" [expr {1e6 * $total_ss}]]
puts [format "FIGURE leakage_tt_uw %.3f" [expr {1e6 * $total_tt}]]
