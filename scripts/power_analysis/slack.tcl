# Setup slack per cell at the slow corner, and a trial downsizing of the cells with slack to spare
# Usage: openroad -exit -no_init slack.tcl with ANALYSIS_ODB, ANALYSIS_SPEF, ANALYSIS_SDC and ANALYSIS_OUT set.
foreach name {ANALYSIS_ODB ANALYSIS_SPEF ANALYSIS_SDC ANALYSIS_OUT} {
  if { ![info exists ::env($name)] } {
    puts "POWER_ANALYSIS FAIL: $name is not set"
    exit 1
  }
}
set out_dir $::env(ANALYSIS_OUT)
set margin 0.5

# Slow corner
source [file join [file dirname [info script]] load.tcl]
load_block POWER_ANALYSIS slow_1p08V_125C {}

proc worst_setup {} {
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  set text [sta::redirect_string_end]
  if { ![regexp {(-?[0-9]+\.[0-9]+)} $text -> slack] } {
    puts "POWER_ANALYSIS FAIL: no worst setup slack in '$text'"
    exit 1
  }
  return $slack
}

proc violation_count { kind } {
  sta::redirect_string_begin
  report_check_types -violators -$kind
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

set start_slack [worst_setup]
puts "slow corner worst setup slack $start_slack ns"

# Smallest drive of each family in the library
set smallest [dict create]
foreach lib_cell [get_lib_cells */sg13g2_*] {
  set name [get_name $lib_cell]
  if { [regexp {^(.*)_([0-9]+)$} $name -> family drive] } {
    if { ![dict exists $smallest $family] || $drive < [dict get $smallest $family] } {
      dict set smallest $family $drive
    }
  }
}

# Worst slack through each cell's outputs
set table [open $out_dir/slack_slow.tsv w]
puts $table "instance\tcell\tsetup_slack_ns\tclock_network"
set candidates {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if { ![string match sg13g2_* $cell] || [regexp {fill|decap|tie|antenna} $cell] } {
    continue
  }
  set slack ""
  set clock 0
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    if { [sta::is_clock $pin] } {
      set clock 1
    }
    set pin_slack [get_property $pin slack_max]
    if { $pin_slack eq "" || [string match *INF* $pin_slack] } {
      continue
    }
    if { $slack eq "" || $pin_slack < $slack } {
      set slack $pin_slack
    }
  }
  puts $table "[get_full_name $inst]\t$cell\t$slack\t$clock"
  if { $clock || $slack eq "" || $slack <= $margin } {
    continue
  }
  if { [regexp {^(.*)_([0-9]+)$} $cell -> family drive] && [dict exists $smallest $family]
       && $drive > [dict get $smallest $family] } {
    lappend candidates [list $inst $cell ${family}_[dict get $smallest $family] $slack]
  }
}
close $table

# Trial downsizing
# Every candidate goes to the smallest drive on the routed wires, as an ECO
# without rerouting would see it. A cell is put back where its own slack
# falls under the keep margin or a net that it drives misses a slew limit,
# until no cell is put back.
set keep_margin 0.25
set slew_before [violation_count max_slew]
set cap_before [violation_count max_capacitance]
set resized [dict create]
foreach candidate $candidates {
  lassign $candidate inst cell smaller slack
  replace_cell $inst $smaller
  dict set resized [get_full_name $inst] [list $inst $cell $smaller $slack]
}
set tried [dict size $resized]
for { set round 1 } { $round <= 6 } { incr round } {
  set back {}
  sta::redirect_string_begin
  report_check_types -violators -max_slew -max_capacitance
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if { ![regexp {^\s*(\S+)\s+.*\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if { [dict exists $resized $name] } {
        lappend back $name
      }
    }
  }
  dict for {name entry} $resized {
    set inst [lindex $entry 0]
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set slack [get_property $pin slack_max]
      if { $slack ne "" && ![string match *INF* $slack] && $slack < $keep_margin } {
        lappend back $name
      }
    }
  }
  set back [lsort -unique $back]
  puts "downsizing round $round: [llength $back] cells put back"
  if { [llength $back] == 0 } {
    break
  }
  foreach name $back {
    lassign [dict get $resized $name] inst cell
    replace_cell $inst $cell
    dict unset resized $name
  }
}
if { $round > 6 } {
  puts "POWER_ANALYSIS FAIL: trial downsizing did not settle"
  exit 1
}
set swaps [open $out_dir/downsize.tsv w]
puts $swaps "instance\tcell\tsmaller\tsetup_slack_ns"
dict for {name entry} $resized {
  lassign $entry inst cell smaller slack
  puts $swaps "$name\t$cell\t$smaller\t$slack"
}
close $swaps
set end_slack [worst_setup]
set slew_after [violation_count max_slew]
set cap_after [violation_count max_capacitance]

set summary [open $out_dir/downsize_summary.txt w]
foreach line [list \
    "candidates $tried" \
    "kept [dict size $resized]" \
    "setup_slack_before $start_slack" \
    "setup_slack_after $end_slack" \
    "slew_violations_before $slew_before" \
    "slew_violations_after $slew_after" \
    "capacitance_violations_before $cap_before" \
    "capacitance_violations_after $cap_after"] {
  puts $summary $line
  puts $line
}
close $summary
puts "POWER_ANALYSIS slack done"
