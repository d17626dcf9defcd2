# Legal placement
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 871 "Placement has $violations violations."
}

# Every placed cell on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
