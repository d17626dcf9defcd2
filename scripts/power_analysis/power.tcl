# Power of a routed tgm at the typical corner on the workload activity, per instance and per clock net
# Usage: openroad -exit -no_init power.tcl with ANALYSIS_ODB, ANALYSIS_SPEF, ANALYSIS_SDC,
# ANALYSIS_ACTIVITY and ANALYSIS_OUT set. ANALYSIS_DOWNSIZE names a trial downsizing to price.
foreach name {ANALYSIS_ODB ANALYSIS_SPEF ANALYSIS_SDC ANALYSIS_ACTIVITY ANALYSIS_OUT} {
  if { ![info exists ::env($name)] } {
    puts "POWER_ANALYSIS FAIL: $name is not set"
    exit 1
  }
}
set out_dir $::env(ANALYSIS_OUT)

# Typical corner, as at sign-off
source [file join [file dirname [info script]] load.tcl]
load_block POWER_ANALYSIS typ_1p20V_25C [list $::env(ANALYSIS_ACTIVITY)]

# The sign-off run writes the activity as a Tcl array in its own namespace.
namespace eval ::so {}
source $::env(ANALYSIS_ACTIVITY)

proc captured { args } {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

proc total_power {} {
  set text [captured report_power -digits 6]
  if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] } {
    puts "POWER_ANALYSIS FAIL: no total in the power report"
    exit 1
  }
  return $total
}

set scene [sta::cmd_scene]

# Activity coverage
# A pin left without the workload's activity would be powered at the
# tool's default rate, so the run stops where too many are left.
set pins 0
set missing 0
set unannotated {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst ref_name] eq "" } {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] eq "internal" } {
      continue
    }
    incr pins
    if { [lindex [get_property $pin activity] 2] ni {user clock} } {
      incr missing
      lappend unannotated $pin
    }
  }
}

# Nets whose driver took no activity, with their capacitance, so that the
# power left out can be estimated from the activity file
set file [open $out_dir/unannotated.tsv w]
puts $file "pin\tdirection\tnet_f"
foreach pin $unannotated {
  set net [get_nets -quiet -of_objects $pin]
  set capacitance 0
  if { $net ne "" && [get_property $pin direction] eq "output" } {
    set capacitance [expr { [$net wire_capacitance $scene max] + [$net pin_capacitance $scene max] }]
  }
  puts $file "[get_full_name $pin]\t[get_property $pin direction]\t$capacitance"
}
close $file
puts "activity annotated on [expr { $pins - $missing }] of $pins pins"
if { $pins == 0 || $missing > 0.05 * $pins } {
  puts "POWER_ANALYSIS FAIL: $missing of $pins pins have no workload activity"
  exit 1
}

# Design totals
set report [open $out_dir/power_report.txt w]
puts $report [captured report_power -digits 6]
close $report
set base_total [total_power]

# Per instance
set sequential {^sg13g2_(s?df|dl[hl])}
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_network"
set flops {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  set clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if { [sta::is_clock $pin] } {
      set clock 1
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table "[get_full_name $inst]\t$cell\t$internal\t$switching\t$leakage\t$clock"
  if { [regexp $sequential $cell] } {
    lappend flops $inst
  }
}
close $table

# Clock nets: every sink pin with the net's driver and capacitance
set table [open $out_dir/clock_nets.tsv w]
puts $table "net\tdriver\tdriver_cell\tsink\tsink_cell\twire_f\tpin_f"
set seen [dict create]
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin direction] ne "input" || ![sta::is_clock $pin] } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  set net_name [get_full_name $net]
  if { ![dict exists $seen $net_name] } {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { $driver ne "" } {
      set driver_inst [get_cells -of_objects [lindex $driver 0]]
      set driver_name [get_full_name [lindex $driver 0]]
      set driver_cell [get_property $driver_inst ref_name]
    } else {
      set driver_name [get_full_name [lindex [get_ports -of_objects $net] 0]]
      set driver_cell port
    }
    dict set seen $net_name [list $driver_name $driver_cell \
      [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]]
  }
  lassign [dict get $seen $net_name] driver_name driver_cell wire pin_cap
  set sink_cell [get_property [get_cells -of_objects $pin] ref_name]
  puts $table "$net_name\t$driver_name\t$driver_cell\t[get_full_name $pin]\t$sink_cell\t$wire\t$pin_cap"
}
close $table

# Trial downsizing priced on the workload
if { [info exists ::env(ANALYSIS_DOWNSIZE)] && $::env(ANALYSIS_DOWNSIZE) ne "" } {
  set swaps [open $::env(ANALYSIS_DOWNSIZE)]
  gets $swaps
  set resized {}
  while { [gets $swaps line] >= 0 } {
    lassign [split $line \t] name cell smaller
    replace_cell [get_cells $name] $smaller
    lappend resized $name $cell
  }
  close $swaps
  set sized_total [total_power]
  set summary [open $out_dir/downsize_power.txt w]
  puts $summary "cells [expr { [llength $resized] / 2 }]"
  puts $summary "total_before_w $base_total"
  puts $summary "total_after_w $sized_total"
  close $summary
  puts "downsizing [expr { [llength $resized] / 2 }] cells: $base_total W to $sized_total W"
  foreach {name cell} $resized {
    replace_cell [get_cells $name] $cell
  }
  if { abs([total_power] - $base_total) > 1e-9 } {
    puts "POWER_ANALYSIS FAIL: the design did not return to its start after the trial"
    exit 1
  }
}

# Clock pin share of each flip-flop
# Every pin but the clock is held still at its duty, so what is left is the
# power that the clock edges cost whether or not the data moves.
# Duties are read before any is set, because each change makes the tool
# propagate the activity again on the next read.
set still {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] eq "internal" || [sta::is_clock $pin] } {
      continue
    }
    lappend still $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $still {
  sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out_dir/flop_clock.tsv w]
puts $table "instance\tcell\tclock_internal_w\tclock_switching_w"
foreach inst $flops {
  lassign [sta::instance_power $inst $scene] internal switching
  puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching"
}
close $table
puts "POWER_ANALYSIS power done"
