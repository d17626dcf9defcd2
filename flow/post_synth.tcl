# Constraints that match nothing
# ORFS rewrites the SDC from what the timer kept, which silently drops a
# get_* that matched nothing. The source file is therefore read once more, in
# a session of its own, where every timer warning fails the flow.
set sdc_check [file join [file dirname [info script]] sdc_check.tcl]
if { [catch { exec [ord::get_exe_path] -exit -no_init -no_splash -threads 1 $sdc_check 2>@1 } output] } {
  puts $output
  utl::error FLW 841 "The constraints in $::env(SDC_FILE) do not read clean."
}
puts $output
