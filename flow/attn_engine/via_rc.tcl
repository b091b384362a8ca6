# Via resistance for extraction
# The technology LEF gives the cuts no resistance. They take the platform's own
# values (setRC.tcl, in kilohm), so that an extraction times the vias as sign-off does.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set via_count 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
    incr via_count
  }
}
close $rc_file
if {$via_count == 0} {
  utl::error FLW 920 "no via resistance found in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "via resistance: $via_count cut layers"
