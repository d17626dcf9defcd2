# Macro placement from the floorplan plan
source [file join [file dirname [info script]] plan.tcl]

set placed {}
foreach inst [plan::macros] {
  set role [plan::role $inst]
  if { $role eq "" || $role in $placed } {
    utl::error FLW 801 "Macro [$inst getName] has no role of its own in the floorplan."
  }
  lassign [dict get $plan::sites $role] master x y orient
  if { [$inst getMaster] != $master } {
    utl::error FLW 802 "Macro [$inst getName] is a [[$inst getMaster] getName], not a [$master getName]."
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 803 "Placed [$inst getName] as $role at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) $orient."
  lappend placed $role
}

if { [llength $placed] != [dict size $plan::sites] } {
  utl::error FLW 804 "Found macros for [lsort $placed], expected [lsort [dict keys $plan::sites]]."
}
