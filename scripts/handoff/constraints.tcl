# One mode's constraints at one corner, written out as plain SDC, with the
# clock arrival at every register for the choice of a common reference

# One corner a session, as the sign-off run times it, so that
# at_mean_arrival picks its reference register at this corner alone.
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
foreach file $::env(HANDOFF_PROJECT_SDC) {
  read_sdc $file
}

foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    error "clock [get_name $clock] is not propagated after reading $::env(HANDOFF_PROJECT_SDC)"
  }
}
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_OUT)

# Register clock arrivals
# A reference pin launches and captures port paths with its late arrival in
# max paths and its early arrival in min paths. Macros are left out, as they
# are from the mean clock arrival.
set channel [open $::env(HANDOFF_ARRIVALS) w]
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    if { [get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_memory] } {
      continue
    }
    puts $channel [format "%s %s %.6f %.6f" $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    incr count
  }
}
close $channel
if { $count == 0 } {
  error "no register clock pins found"
}
puts "CONSTRAINTS $count register clock pins written to $::env(HANDOFF_ARRIVALS)"
