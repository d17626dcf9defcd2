# Power of a routed tgm at the typical corner for each phase of the frame
foreach name {ANALYSIS_ODB ANALYSIS_SPEF ANALYSIS_SDC ANALYSIS_PINS ANALYSIS_ACTIVITY_DIR ANALYSIS_OUT} {
  if { ![info exists ::env($name)] } {
    puts "POWER_PHASES FAIL: $name is not set"
    exit 1
  }
}
set out_dir $::env(ANALYSIS_OUT)
set phases {idle intake sweep merge}
set period 8.62e-9

# Typical corner, as at sign-off
set inputs [list $::env(ANALYSIS_PINS)]
foreach phase $phases {
  lappend inputs $::env(ANALYSIS_ACTIVITY_DIR)/$phase.activity
}
source [file join [file dirname [info script]] load.tcl]
load_block POWER_PHASES typ_1p20V_25C $inputs

proc captured { args } {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Simulated net of every cell pin
set file [open $::env(ANALYSIS_PINS)]
gets $file net_count
set net_of [dict create]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] instance pin net
  dict set net_of "$instance/$pin" $net
}
close $file

# Pins of the database matched to the simulation by name
set pins 0
set matched {}
set unmatched [open $out_dir/unmatched_pins.txt w]
set units [dict create]
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst ref_name] eq "" } {
    continue
  }
  set inst_name [string map {\\ {}} [get_full_name $inst]]
  set unit [lindex [split $inst_name /] 0]
  if { ![string match u_* $unit] || $unit eq $inst_name } {
    set unit top
  }
  dict lappend units $unit $inst
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] eq "internal" } {
      continue
    }
    incr pins
    set key "$inst_name/[get_property $pin lib_pin_name]"
    if { [dict exists $net_of $key] } {
      lappend matched $pin [dict get $net_of $key]
    } else {
      puts $unmatched $key
    }
  }
}
close $unmatched
set found [expr { [llength $matched] / 2 }]
puts "simulated activity found for $found of $pins pins"
if { $pins == 0 || $found < 0.95 * $pins } {
  puts "POWER_PHASES FAIL: [expr { $pins - $found }] of $pins pins have no simulated net"
  exit 1
}

# Phase activity files: duration in seconds, then toggles and high time per net
proc read_activity { path net_count } {
  set file [open $path]
  gets $file duration
  set toggles {}
  set high {}
  while { [gets $file line] >= 0 } {
    lassign $line count time
    lappend toggles $count
    lappend high $time
  }
  close $file
  if { [llength $toggles] < $net_count } {
    puts "POWER_PHASES FAIL: $path has [llength $toggles] of $net_count nets"
    exit 1
  }
  return [list $duration $toggles $high]
}

proc annotate { matched duration toggles high } {
  foreach {pin net} $matched {
    sta::set_power_pin_activity $pin [expr { [lindex $toggles $net] / $duration }] \
      [expr { min(1.0, [lindex $high $net] / $duration) }]
  }
}

set scene [sta::cmd_scene]
proc measure { label cycles duration units scene summary unit_table } {
  set text [captured report_power -digits 6]
  if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] } {
    puts "POWER_PHASES FAIL: no total in the power report of $label"
    exit 1
  }
  puts $summary "$label\t$cycles\t$duration\t$internal\t$switching\t$leakage\t$total"
  puts "$label: $cycles cycles, total $total W (internal $internal, switching $switching, leakage $leakage)"
  if { $label eq "run" } {
    foreach class {Sequential Combinational Clock Macro Pad} {
      if { [regexp -line "^$class\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total] } {
        puts "class $class: $total W (internal $internal, switching $switching, leakage $leakage)"
      }
    }
  }
  dict for {unit insts} $units {
    set sums {0 0 0}
    foreach inst $insts {
      lassign [sta::instance_power $inst $scene] i s l
      set sums [list [expr { [lindex $sums 0] + $i }] [expr { [lindex $sums 1] + $s }] [expr { [lindex $sums 2] + $l }]]
    }
    puts $unit_table "$label\t$unit\t[join $sums \t]"
  }
}

set summary [open $out_dir/phases.tsv w]
puts $summary "phase\tcycles\tduration_s\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unit_table [open $out_dir/phase_units.tsv w]
puts $unit_table "phase\tunit\tinternal_w\tswitching_w\tleakage_w"

# Each phase, then the whole run as the sum of the phases
set run_duration 0
set run_toggles [lrepeat $net_count 0]
set run_high [lrepeat $net_count 0.0]
foreach phase $phases {
  lassign [read_activity $::env(ANALYSIS_ACTIVITY_DIR)/$phase.activity $net_count] duration toggles high
  annotate $matched $duration $toggles $high
  measure $phase [expr { round($duration / $period) }] $duration $units $scene $summary $unit_table
  set run_duration [expr { $run_duration + $duration }]
  set run_toggles [lmap a $run_toggles b [lrange $toggles 0 [expr { $net_count - 1 }]] { expr { $a + $b } }]
  set run_high [lmap a $run_high b [lrange $high 0 [expr { $net_count - 1 }]] { expr { $a + $b } }]
}
annotate $matched $run_duration $run_toggles $run_high
measure run [expr { round($run_duration / $period) }] $run_duration $units $scene $summary $unit_table
close $summary
close $unit_table
puts "POWER_PHASES power done"
