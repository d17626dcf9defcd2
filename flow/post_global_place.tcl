# Scan chains, stitched by location
if { [file exists $::env(SCAN_TCL)] } {
  source $::env(SCAN_TCL)
}

# Unconstrained endpoints
source [file join [file dirname [info script]] check_endpoints.tcl]
