# Slew after hold repair
# The flow's hold repair at this stage follows its design repair, so delay
# cells can again leave an SRAM input over its slew limit. Design repair runs
# once more on the global routes.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing and clocks at global route
set ::report_stem 5_1_grt
source [file join [file dirname [info script]] clock_report.tcl]
