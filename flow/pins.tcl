# Signal pins from the team's pin order file
source [file join [file dirname [info script]] plan.tcl]

set edges [plan::read_pin_order $::env(PIN_ORDER_FILE)]

# Every port once
set listed [concat {*}[dict values $edges]]
set ports {}
foreach bterm [$plan::block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}
foreach port $ports {
  set count [llength [lsearch -all -exact $listed $port]]
  if { $count != 1 } {
    utl::error FLW 811 "Port $port is listed $count times in $::env(PIN_ORDER_FILE)."
  }
}
foreach port $listed {
  if { $port ni $ports } {
    utl::error FLW 812 "$::env(PIN_ORDER_FILE) lists $port, which is not a port of $::env(DESIGN_NAME)."
  }
}

# Place each edge's ports evenly over its span, on the layer's tracks
set tech [ord::get_db_tech]
foreach edge [dict keys $edges] {
  switch $edge {
    north {
      set layer [$tech findLayer $::env(PIN_LAYER_NORTH)]
      lassign $plan::north_span start end
      set fixed [$plan::die yMax]
    }
    west {
      set layer [$tech findLayer $::env(PIN_LAYER_WEST)]
      lassign $plan::west_span end start
      set fixed [$plan::die xMin]
    }
    default {
      utl::error FLW 813 "The floorplan has no pin span on the $edge edge."
    }
  }
  set pitch [$layer getPitch]
  set width [$layer getWidth]
  set length [expr { max(4 * $width, [plan::snap_up [expr { round([$layer getArea] * $plan::dbu * $plan::dbu / $width) }] 10]) }]
  set names [dict get $edges $edge]
  set step [expr { ($end - $start) / [llength $names] }]
  if { abs($step) < 4 * $pitch } {
    utl::error FLW 814 "[llength $names] pins do not fit on the $edge edge."
  }
  set position [expr { $start + $step / 2 }]
  foreach name $names {
    set track [expr { round(double($position) / $pitch) * $pitch }]
    if { $edge eq "north" } {
      set location [list [ord::dbu_to_microns $track] [ord::dbu_to_microns $fixed]]
      set size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $length]]
    } else {
      set location [list [ord::dbu_to_microns $fixed] [ord::dbu_to_microns $track]]
      set size [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $width]]
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}
