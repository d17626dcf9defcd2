# tgm flight stepping, scan shift mode, revision 1.2 on

source [file join [file dirname [info script]] tgm_rev12_shift.sdc]

# Flight margins
# Hold uncertainty is raised to 60 ps for radiation and aging.
set_clock_uncertainty -hold 0.06 [all_clocks]
# Data nets are held to 0.8 ns of transition for the same review.
set_max_transition 0.8 [current_design]
