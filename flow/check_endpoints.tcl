# Unconstrained endpoints and unclocked registers fail the flow
tee -quiet -variable endpoint_report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts $endpoint_report
if { [regexp {There (is|are) [0-9]+ (unconstrained endpoint|unclocked register)} $endpoint_report] } {
  utl::error FLW 851 "Some endpoints are unconstrained or unclocked."
}
