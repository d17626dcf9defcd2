# The written SDC with the reference standoff added to its output delays the
# wrong way, as an input's: the worst slacks still agree, the ports do not
set channel [open $sdc_file]
set text [read $channel]
close $channel
if { ![regexp {# clk_core: \S+, standoff ([-+0-9.]+) ps \(max\) and ([-+0-9.]+) ps \(min\)} $text -> standoff_max standoff_min] } {
  error "$sdc_file gives no standoff for clk_core"
}
set lines {}
set count 0
foreach line [split $text "\n"] {
  if { [regexp {^set_output_delay ([-0-9.]+) (-clock \[get_clocks \{clk_core\}\] .*)$} $line -> delay rest] } {
    set standoff [expr { [string match "* -max *" $rest] ? $standoff_max : $standoff_min }]
    set line [format "set_output_delay %.6f %s" [expr { $delay - 2.0 * $standoff / 1000.0 }] $rest]
    incr count
  }
  lappend lines $line
}
if { $count == 0 } {
  error "$sdc_file has no clk_core output delays"
}
file mkdir $::env(HANDOFF_CASE_WORK)
set sdc_file [file join $::env(HANDOFF_CASE_WORK) tgm_output_standoff.sdc]
set channel [open $sdc_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
