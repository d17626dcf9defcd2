# Timing and congestion of the global placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source [file join [file dirname [info script]] plan.tcl]
set report_dir $::env(REPORTS_DIR)

# Setup timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
puts "slow setup: worst slack [format %.3f [sta::worst_slack_cmd max]] ns,\
  total negative slack [format %.3f [sta::total_negative_slack_cmd max]] ns"
report_wns -max
report_tns -max

# Congestion
# The router's overflow over the whole block, then the RUDY and routing
# heat maps averaged over the bank channels, their mouths toward the centre
# and the north pin field. The heat maps are filled only in a GUI session,
# which flow.mk starts offscreen.
gui::dump_heatmap RUDY $report_dir/3_place_rudy.csv
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
gui::dump_heatmap Routing $report_dir/3_place_routing.csv

set mouth [plan::microns 100]
lassign [dict get $plan::channels bank0] x1 y1 x2 y2
set regions [dict create bank0_channel [list $x1 $y1 $x2 $y2] \
  bank0_mouth [list $x2 $y1 [expr { $x2 + $mouth }] $y2]]
lassign [dict get $plan::channels bank1] x1 y1 x2 y2
dict set regions bank1_channel [list $x1 $y1 $x2 $y2]
dict set regions bank1_mouth [list [expr { $x1 - $mouth }] $y1 $x1 $y2]
lassign $plan::north_span x1 x2
set top [expr { $plan::core_y + $plan::core_height }]
dict set regions north_pins [list $x1 [expr { $top - $mouth }] $x2 $top]
dict set regions core [list $plan::core_x $plan::core_y [expr { $plan::core_x + $plan::core_width }] $top]

# Standard cell density in the same regions
foreach name [dict keys $regions] {
  lassign [dict get $regions $name] x1 y1 x2 y2
  set area 0.0
  foreach inst [$plan::block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set cx [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set cy [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2 } {
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  puts [format "cells    %-14s %6.1f %% of its area" $name [expr { 100.0 * $area / (double($x2 - $x1) * ($y2 - $y1)) }]]
}

foreach map {RUDY Routing} {
  set stream [open $report_dir/3_place_[string tolower $map].csv]
  gets $stream
  set tiles {}
  while { [gets $stream line] >= 0 } {
    set fields [split $line ,]
    lappend tiles [list {*}[lrange $fields 0 3] [lindex $fields end]]
  }
  close $stream
  foreach name [dict keys $regions] {
    lassign [lmap value [dict get $regions $name] { expr { $value / double($plan::dbu) } }] x1 y1 x2 y2
    set sum 0.0
    set count 0
    set peak 0.0
    set over 0
    foreach tile $tiles {
      lassign $tile tx1 ty1 tx2 ty2 value
      set cx [expr { ($tx1 + $tx2) / 2.0 }]
      set cy [expr { ($ty1 + $ty2) / 2.0 }]
      if { $cx >= $x1 && $cx <= $x2 && $cy >= $y1 && $cy <= $y2 } {
        set sum [expr { $sum + $value }]
        incr count
        set peak [expr { max($peak, $value) }]
        if { $value > 100.0 } {
          incr over
        }
      }
    }
    if { $count } {
      puts [format "%-8s %-14s mean %6.1f %%  peak %6.1f %%  tiles over 100 %% %4d of %5d" \
        $map $name [expr { $sum / $count }] $peak $over $count]
    }
  }
}

exit
