# Revision field tie cells let go for the grid, then release 1.0's steps
set ::tie_hold 0
source [file join [file dirname [info script]] spare_ties.tcl]
source [file join [file dirname [info script]] .. flow post_floorplan.tcl]
