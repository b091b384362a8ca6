# Timing scenes of a routed level for the Vt recovery and the Vt-mix report

# Standard cells of every Vt flavour at one kit corner (SS, TT or FF). The kit
# holds two SIMPLE RVT libraries at FF, so the dates are named.
proc vt_kit_libraries {corner} {
  set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        SEQ_${vt}_${corner}_nldm_220123.lib] {
      set file $platform_dir/lib/NLDM/asap7sc7p5t_$name
      if {![file exists $file]} {
        error "vt_scenes: no library $file"
      }
      lappend files $file
    }
  }
  return $files
}

# Macro views of one corner from a variable holding a list of files
proc vt_macro_libraries {variable} {
  if {![info exists ::env($variable)]} {
    return {}
  }
  foreach file $::env($variable) {
    if {![file exists $file]} {
      error "vt_scenes: $variable names $file, which is missing"
    }
  }
  return $::env($variable)
}

# Reads every library once, then the database and its extracted parasitics.
# corners is a dict of corner name and library files.
proc vt_read_design {corners db spef} {
  suppress_message STA 1212
  suppress_message STA 1111
  suppress_message STA 1521
  set read {}
  dict for {corner files} $corners {
    foreach file $files {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  read_db $db
  if {$spef ne ""} {
    read_spef -name extracted $spef
  }
}

# One scene for each mode and corner, named MODE_CORNER, each with a mode of its
# own, so that the SDC places its port budgets against this corner's mean clock
# arrival as a one-corner sign-off run does. modes is a dict of mode name and
# SDC file. The mode flow reads the flow's own SDC with no SIGNOFF_MODE, as the
# flow's stages do.
#
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so
# in shift, where scan_en holds it, the registers behind the gates would go
# untimed. The shift scenes hold the gates' SE pins at 0 instead, which times
# them through the clock and keeps the enable's gating check.
proc vt_define_scenes {modes corners spef} {
  set scenes {}
  set ::clock_tree_built 1
  dict for {mode sdc} $modes {
    dict for {corner files} $corners {
      set scene ${mode}_$corner
      set_mode $scene
      if {$spef ne ""} {
        define_scene $scene -mode $scene -liberty $files -spef extracted
      } else {
        define_scene $scene -mode $scene -liberty $files
      }
      if {$mode eq "flow"} {
        unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
      } else {
        set ::SIGNOFF_MODE $mode
        set ::env(SIGNOFF_MODE) $mode
      }

      # The SDC helper refuses a second input delay with a reference pin on a
      # port, which would be right within one SDC, but each scene has its own.
      if {[namespace exists ::clock_arrival]} {
        set ::clock_arrival::referenced {}
      }
      read_sdc -mode $scene $sdc
      if {$mode eq "shift"} {
        foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"] {
          set_case_analysis 0 $pin
        }
      }
      set_propagated_clock [all_clocks]
      set_operating_conditions -analysis_type on_chip_variation
      sta::set_recovery_removal_checks_enabled 1
      sta::set_gated_clk_checks_enabled 1
      lappend scenes $scene
    }
  }
  unset -nocomplain ::SIGNOFF_MODE ::env(SIGNOFF_MODE)
  return $scenes
}

# Worst slack of one scene in ps, "none" where nothing is timed. The search
# gives one path for each path group (each clock, and recovery and removal), so
# the least of them is taken.
proc vt_worst_slack {scene side {to {}}} {
  set options [expr {[llength $to] ? [list -to $to] : {}}]
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 {*}$options] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}
