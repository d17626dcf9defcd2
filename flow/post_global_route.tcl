# Timing and clocks at global route
set ::report_stem 5_1_grt
source [file join [file dirname [info script]] clock_report.tcl]
