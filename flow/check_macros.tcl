# Macro legality
source [file join [file dirname [info script]] plan.tcl]

set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
set boxes {}
foreach inst [$plan::block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { ![$inst isFixed] } {
    utl::error FLW 831 "Macro $name is not fixed in place."
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]

  if { $x < $plan::core_x || $y < $plan::core_y
       || [$box xMax] > $plan::core_x + $plan::core_width
       || [$box yMax] > $plan::core_y + $plan::core_height } {
    utl::error FLW 832 "Macro $name lies outside the core."
  }
  if { $x % $grid || $y % $grid } {
    utl::error FLW 833 "Macro $name is off the manufacturing grid."
  }
  if { ($x - $plan::core_x) % $plan::site_width || ($y - $plan::core_y) % $plan::row_height } {
    utl::error FLW 834 "Macro $name is off the placement grid."
  }

  set role [plan::role $inst]
  if { $role eq "" || ![dict exists $plan::sites $role] } {
    utl::error FLW 835 "Macro $name has no place in the floorplan."
  }
  lassign [dict get $plan::sites $role] master plan_x plan_y orient
  if { $x != $plan_x || $y != $plan_y || [$inst getOrient] ne $orient } {
    utl::error FLW 836 "Macro $name is not at its planned site and orientation ($role)."
  }

  # Macros and their halos keep apart
  foreach {other other_box} $boxes {
    if { $x < [lindex $other_box 2] + $plan::halo && [lindex $other_box 0] < [$box xMax] + $plan::halo
         && $y < [lindex $other_box 3] + $plan::halo && [lindex $other_box 1] < [$box yMax] + $plan::halo } {
      utl::error FLW 837 "Macros $name and $other overlap or crowd each other's halo."
    }
  }
  lappend boxes $name [list $x $y [$box xMax] [$box yMax]]
}
utl::info FLW 838 "[expr { [llength $boxes] / 2 }] macros are legal and as planned."
