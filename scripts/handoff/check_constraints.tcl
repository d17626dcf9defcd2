# Written SDC of one mode against the project's SDC at one corner
set side $::env(HANDOFF_SIDE)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set slack_file $::env(HANDOFF_SLACKS)
set sdc_file $::env(HANDOFF_SDC)
set label "$mode $corner"

# A case from tests/cases can plant its fault here
if { [info exists ::env(HANDOFF_FAULT)] } {
  source $::env(HANDOFF_FAULT)
}

foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}

# Project side
# The project's SDC on the routed database, as the sign-off run reads it
if { $side eq "project" } {
  read_db $::env(HANDOFF_ODB)
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  foreach file $::env(HANDOFF_PROJECT_SDC) {
    read_sdc $file
  }
  set slacks [list [worst_slack -max] [worst_slack -min]]
  set channel [open $slack_file w]
  puts $channel $slacks
  foreach port [get_ports *] {
    puts $channel [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  close $channel
  puts [format "CONSTRAINTS %s: project SDC, worst setup %.4f ns, hold %.4f ns" $label {*}$slacks]
  exit 0
}

# Written side
# The hand-off SDC on the netlist in OpenSTA, where it must stand alone
rename source tcl_source
proc source { args } {
  if { [string match "*/opt/signoff*" [lindex $args end]] } {
    error "the written SDC sources [lindex $args end]"
  }
  uplevel 1 [list tcl_source {*}$args]
}
set channel [open $sdc_file]
set text [read $channel]
close $channel
foreach word {/opt/signoff at_mean_arrival mean_clock_arrival clock_tree_built} {
  if { [string first $word $text] >= 0 } {
    error "$sdc_file still names $word"
  }
}

read_verilog $::env(HANDOFF_NETLIST)
link_design tgm
read_spef $::env(HANDOFF_SPEF)
read_sdc $sdc_file

foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    error "clock [get_name $clock] is not propagated in $sdc_file"
  }
}

set written [list [worst_slack -max] [worst_slack -min]]
set channel [open $slack_file]
set project [gets $channel]
set project_ports [dict create]
while { [gets $channel line] >= 0 } {
  if { [llength $line] != 3 } {
    error "$slack_file: unparsed line: $line"
  }
  dict set project_ports [lindex $line 0] [lrange $line 1 2]
}
close $channel
if { [llength $project] != 2 } {
  error "$slack_file holds no worst slacks"
}

set failures 0
foreach check {setup hold} project_slack $project written_slack $written {
  set difference [expr { ($written_slack - $project_slack) * 1000.0 }]
  set line [format "%s worst %s slack: project %.4f ns, written %.4f ns, %.2f ps apart" \
    $label $check $project_slack $written_slack $difference]
  puts "CONSTRAINTS $line"
  if { abs($difference) > $::env(HANDOFF_SDC_TOLERANCE_PS) } {
    incr failures
  }
}
# Every port, setup and hold
proc slack_difference { written project } {
  if { $written eq "INF" || $project eq "INF" } {
    return [expr { $written eq $project ? 0.0 : "Inf" }]
  }
  return [expr { ($written - $project) * 1000.0 }]
}
set ports 0
set ports_apart 0
set widest 0.0
set widest_line ""
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { ![dict exists $project_ports $name] } {
    error "$slack_file has no slacks for the port $name"
  }
  incr ports
  foreach check {setup hold} side {slack_max slack_min} project_slack [dict get $project_ports $name] {
    set written_slack [get_property $port $side]
    set difference [slack_difference $written_slack $project_slack]
    set line [format "%s %s %s slack: project %s ns, written %s ns" $label $name $check $project_slack $written_slack]
    if { abs($difference) > $::env(HANDOFF_SDC_TOLERANCE_PS) } {
      incr ports_apart
      puts "CONSTRAINTS $line, apart"
    }
    if { abs($difference) >= $widest } {
      set widest [expr { abs($difference) }]
      set widest_line $line
    }
  }
}
puts [format "CONSTRAINTS %s: %d ports, %d port slacks more than %s ps apart, widest %.2f ps (%s)" \
  $label $ports $ports_apart $::env(HANDOFF_SDC_TOLERANCE_PS) $widest $widest_line]
incr failures $ports_apart

if { $failures } {
  puts "CONSTRAINTS FAIL $label: the written SDC times differently"
  exit 1
}
puts "CONSTRAINTS PASS $label: within $::env(HANDOFF_SDC_TOLERANCE_PS) ps"
