# Unconstrained endpoints
# Checked before the scan swap, which leaves every scan input untimed until
# the chains are stitched.
source [file join [file dirname [info script]] check_endpoints.tcl]

# Tie cells
source [file join [file dirname [info script]] share_ties.tcl]

# Scan flip-flops
# The scan script swaps flip-flops for scan flip-flops here, before the grid
# is built, and stitches the chains when it is sourced again after global
# placement.
if { [file exists $::env(SCAN_TCL)] } {
  source $::env(SCAN_TCL)
}
