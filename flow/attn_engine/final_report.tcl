# Engine final report: slack for each corner, and the clock arrival by group
source [file join [file dirname [info script]] .. common final_report.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_groups "routed, extracted"
