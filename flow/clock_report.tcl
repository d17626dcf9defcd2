# Clock, hold-buffer and loop figures of a stage
# The caller sets ::report_stem and has parasitics estimated or read.
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock_measure.tcl]
set report_file $::env(REPORTS_DIR)/${::report_stem}_clocks.rpt

# SRAM clock advance
clocks::report_sram $report_file.sram
set stream [open $report_file w]
set sram_stream [open $report_file.sram]
puts $stream [read $sram_stream]
close $sram_stream
file delete $report_file.sram

# Port registers
# Registers that take a point or map port input or drive one of those
# outputs, against the mean of all registers
set register_clock_pins [dict create]
foreach pin [clocks::register_pins] {
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
set port_clock_pins [dict create]
foreach inst [clocks::port_registers {pt_* map_*}] {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $register_clock_pins $name] } {
    dict set port_clock_pins $name [dict get $register_clock_pins $name]
  }
}
set port_clock_pins [dict values $port_clock_pins]
set period [get_property [get_clocks clk_core] period]
foreach corner {slow fast} {
  set mean [lindex [clocks::register_spread $corner] 0]
  lassign [clocks::register_spread $corner $port_clock_pins] port_mean least greatest count
  set worst [expr { max($greatest - $mean, $mean - $least) }]
  puts $stream [format "%-5s port registers %d: least %.3f, greatest %.3f ns, worst %.3f ns from the mean (%.1f %% of the period)" \
    $corner $count $least $greatest $worst [expr { 100.0 * $worst / $period }]]
}

# Hold buffers
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$plan::block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL} } {
    continue
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {(^|/)hold[0-9]+$} [$inst getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}
puts $stream [format "hold buffers %d, %.0f um2 of %.0f um2 cell area (%.2f %%)" \
  $hold_count $hold_area $cell_area [expr { 100.0 * $hold_area / $cell_area }]]

# Accumulate loop, high bits
# B_DIN[31:24] carries the top of the height-squared sum on word 0 and of the
# height sum on word 1.
# Hold buffers are counted along the chain that ends at each pin.
set loop_pins {}
set loop_hold 0
foreach inst [plan::macros] {
  if { ![string match acc_* [plan::role $inst]] } {
    continue
  }
  for { set bit 24 } { $bit < 32 } { incr bit } {
    set iterm [$inst findITerm "B_DIN\[$bit\]"]
    lappend loop_pins [clocks::sta_pin $iterm]
    set driver [clocks::driver [$iterm getNet]]
    while { $driver ne "NULL" && [regexp {(^|/)hold[0-9]+$} [[$driver getInst] getName]] } {
      incr loop_hold
      set driver [clocks::driver [[[$driver getInst] findITerm A] getNet]]
    }
  }
}
puts $stream "hold buffers ending at the loop's high bits (B_DIN\[31:24\]): $loop_hold"
close $stream

report_checks -path_delay max -scenes slow -to $loop_pins -format end -group_path_count 8 >> $report_file
report_checks -path_delay min -scenes fast -to $loop_pins -format end -group_path_count 8 >> $report_file
report_checks -path_delay max -scenes slow -to $loop_pins -fields {slew cap fanout} >> $report_file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report_file
report_worst_slack -max >> $report_file
report_worst_slack -min >> $report_file
report_tns >> $report_file
report_clock_skew >> $report_file

set stream [open $report_file]
puts [read $stream]
close $stream
