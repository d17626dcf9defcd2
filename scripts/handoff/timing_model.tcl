# Timing model of the routed block at one corner
source [file join [file dirname [info script]] sdc_commands.tcl]
set corner $::env(HANDOFF_CORNER)
foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Model constraints
# The functional constraints are read without set_driving_cell, because the
# model would count the driver of the clock port into every arc, and without
# set_load, which the model writer sets aside anyway. The setting that turns
# the clear arcs on is left out too, so that each reset keeps its arcs to
# its own clock. Its fall through a clear to the other clock is bounded
# inside the block.
set dropped 0
set model_sdc [open $::env(HANDOFF_MODEL_SDC) w]
foreach command [sdc_commands $::env(HANDOFF_SDC)] {
  if { [regexp {^set (::)?sta_preset_clear_arcs_enabled } [string trim $command]] } {
    continue
  }
  if { [sdc_name $command] in {set_driving_cell set_load} } {
    incr dropped
  } else {
    puts -nonewline $model_sdc $command
  }
}
close $model_sdc
if { $dropped == 0 } {
  error "$::env(HANDOFF_SDC) sets no driving cell or load, so it is not the written functional SDC"
}
read_sdc $::env(HANDOFF_MODEL_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_timing_model -library_name tgm_$corner -cell_name tgm $::env(HANDOFF_OUT)
