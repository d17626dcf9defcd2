# Spare cells of the release 1.3 base, placed among the logic after global
# placement, then release 1.0's chain stitching, which takes in the spare
# flip-flops by position
source [file join [file dirname [info script]] .. flow plan.tcl]

namespace eval spare {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable cells {}
  variable flops {}
  variable gates {}

  # Cluster mixes
  variable full {
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    inv sg13g2_inv_1 2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    aoi22 sg13g2_a22oi_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    nand4 sg13g2_nand4_1 1
    nor4 sg13g2_nor4_1 1
    buf sg13g2_buf_2 1
    delay sg13g2_dlygate4sd3_1 1
  }
  variable mouth {
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    inv sg13g2_inv_1 2
    aoi21 sg13g2_a21oi_1 1
    buf sg13g2_buf_2 1
    delay sg13g2_dlygate4sd3_1 1
  }
  variable regs_extra {
    nand4 sg13g2_nand4_1 2
    nor4 sg13g2_nor4_1 2
  }
  variable flop_master sg13g2_sdfrbp_1
  variable gate_master sg13g2_slgcp_1
  variable fanout 8
  variable tie_low {sg13g2_tielo L_LO}
  variable tie_high {sg13g2_tiehi L_HI}
}

proc spare::instance { name master x y } {
  variable block
  variable db
  variable cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend cells $inst
  return $inst
}

proc spare::net { name } {
  variable block
  return [odb::dbNet_create $block $name]
}

# Tie nets of one polarity, up to the kit's fanout limit each
proc spare::tie { cluster polarity pins x y } {
  variable fanout
  variable tie_low
  variable tie_high
  set cell [expr { $polarity eq "lo" ? $tie_low : $tie_high }]
  lassign $cell master output
  set index 0
  for { set first 0 } { $first < [llength $pins] } { incr first $fanout } {
    set tie [instance ${cluster}_tie${polarity}_$index $master $x $y]
    set net [net ${cluster}_[expr { $polarity eq "lo" ? "low" : "high" }]_$index]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr { $first + $fanout - 1 }]] {
      $iterm connect $net
    }
    incr index
  }
}

# One cluster at (x, y): gates of the mix, and on a clock two flip-flops
# behind a scan clock gate that only shift opens
# The gate's enable goes to scan_en like its test enable, not to a tie cell.
# The timer turns the gate's clock arc off when the enable is constant,
# whatever the test enable, so with a tie the flip-flops would drop out of
# the flow's tree and repair and out of shift-mode timing.
proc spare::cluster { cluster mix clock x y } {
  variable flop_master
  variable gate_master
  variable flops
  variable gates
  set low {}
  set high {}
  set counts [dict create]
  foreach {role master count} $mix {
    dict set counts $role [list $master [expr { $count + ([dict exists $counts $role] ? [lindex [dict get $counts $role] 1] : 0) }]]
  }
  dict for {role entry} $counts {
    lassign $entry master count
    for { set index 0 } { $index < $count } { incr index } {
      set inst [instance ${cluster}_${role}_$index $master $x $y]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend low $iterm
        }
      }
    }
  }

  if { $clock ne "" } {
    set scan_enable [scan_enable]
    set gate [instance ${cluster}_gate $gate_master $x $y]
    set gated [net ${cluster}_clock]
    [$gate findITerm CLK] connect [[$spare::block findBTerm $clock] getNet]
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GATE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    lappend gates $gate
    for { set index 0 } { $index < 2 } { incr index } {
      set flop [instance ${cluster}_flop_$index $flop_master $x $y]
      [$flop findITerm CLK] connect $gated
      [$flop findITerm SCE] connect $scan_enable
      lappend low [$flop findITerm D]
      lappend high [$flop findITerm RESET_B]
      lappend flops $flop
    }
  }

  tie $cluster lo $low $x $y
  if { [llength $high] > 0 } {
    tie $cluster hi $high $x $y
  }
}

# Scan enable net, after the port buffer if there is one
proc spare::scan_enable { } {
  variable block
  set net [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Standard-cell area in each bin of a grid, and its centroid
proc spare::bins { pitch } {
  variable block
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] || [$master getType] ne "CORE" } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set key [list [expr { ($x - $plan::core_x) / $pitch }] [expr { ($y - $plan::core_y) / $pitch }]]
    set area [expr { double([$box getDX]) * [$box getDY] }]
    if { [dict exists $bins $key] } {
      lassign [dict get $bins $key] total sum_x sum_y
    } else {
      lassign {0 0 0} total sum_x sum_y
    }
    dict set bins $key [list [expr { $total + $area }] [expr { $sum_x + $area * $x }] [expr { $sum_y + $area * $y }]]
  }
  return $bins
}

# Whether a point lies in a macro with its halo and a margin, in a bank
# channel, or outside the core
proc spare::blocked { x y margin } {
  foreach inst [plan::macros] {
    set box [$inst getBBox]
    set reach [expr { $plan::halo + $margin }]
    if { $x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach } {
      return 1
    }
  }
  dict for {bank box} $plan::channels {
    lassign $box x1 y1 x2 y2
    if { $x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin } {
      return 1
    }
  }
  return [expr { $x < $plan::core_x + $margin || $x > $plan::core_x + $plan::core_width - $margin ||
                 $y < $plan::core_y + $margin || $y > $plan::core_y + $plan::core_height - $margin }]
}

# Centroid of the placed cells whose names match, skipping those that match
# the second pattern
proc spare::centroid { pattern { skip "" } } {
  variable block
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match $pattern $name] || ($skip ne "" && [string match $skip $name]) || ![$inst isPlaced] } {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 971 "No placed cell matches $pattern for a spare cluster."
  }
  return [list [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }] $count]
}

# Clusters beside the register blocks
set pair_offset [plan::microns 25]
lassign [spare::centroid u_regs/* u_regs/u_core/*] regs_x regs_y regs_count
lassign [spare::centroid u_regs/u_core/*] core_x core_y core_count
utl::info FLW 972 "Register side centroid of $regs_count cells, core side of $core_count cells."
foreach index {0 1} side {-1 1} {
  spare::cluster spare_regs_apb_$index [concat $spare::full] clk_apb \
    [expr { $regs_x + $side * $pair_offset }] $regs_y
  spare::cluster spare_regs_core_$index [concat $spare::full $spare::regs_extra] clk_core \
    [expr { $core_x + $side * $pair_offset }] $core_y
}

# Clusters on a grid over the logic
# A bin takes a cluster at the centroid of its cells when they cover at
# least a fifth of it, and the centroid is clear of macros and channels.
set pitch [plan::microns 175]
set bin_area [expr { double($pitch) * $pitch }]
set grid 0
set skipped 0
dict for {key bin} [spare::bins $pitch] {
  lassign $bin area sum_x sum_y
  if { $area < 0.2 * $bin_area } {
    continue
  }
  set x [expr { round($sum_x / $area) }]
  set y [expr { round($sum_y / $area) }]
  if { [spare::blocked $x $y [plan::microns 15]] } {
    incr skipped
    continue
  }
  if { abs($x - $regs_x) < $pitch / 2 && abs($y - $regs_y) < $pitch / 2 ||
       abs($x - $core_x) < $pitch / 2 && abs($y - $core_y) < $pitch / 2 } {
    incr skipped
    continue
  }
  spare::cluster spare_grid_$grid $spare::full clk_core $x $y
  incr grid
}
utl::info FLW 973 "$grid grid clusters placed, $skipped bins left out beside macros, channels or the register clusters."

# A small cluster at each channel's mouth, facing the middle of the core
set middle [expr { $plan::core_x + $plan::core_width / 2 }]
dict for {bank box} $plan::channels {
  lassign $box x1 y1 x2 y2
  set x [expr { abs($x1 - $middle) < abs($x2 - $middle) ? $x1 - [plan::microns 20] : $x2 + [plan::microns 20] }]
  spare::cluster spare_mouth_$bank $spare::mouth "" $x [expr { ($y1 + $y2) / 2 }]
}

# Supplies, then the holds
# A dont_touch cell gets no supply connection, so the new cells are joined
# to the grid first.
global_connect
set ::tie_hold 1
source [file join [file dirname [info script]] spare_ties.tcl]

# Combinational spares and ties are held. The flip-flops and clock gates
# stay free, because the tree builder stops on a dont_touch sink (ODB-0370)
# and hold repair on a net whose loads are all dont_touch (RSZ-3009).
set held 0
foreach inst $spare::cells {
  if { [[$inst getMaster] getName] ni [list $spare::flop_master $spare::gate_master] } {
    $inst setDoNotTouch 1
    incr held
  }
}
set area 0
foreach inst $spare::cells {
  set area [expr { $area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] }]
}
utl::info FLW 974 [format "Placed %d spare cells (%d flip-flops, %d clock gates), %.0f um2; %d held now." \
  [llength $spare::cells] [llength $spare::flops] [llength $spare::gates] \
  [expr { $area / $plan::dbu / $plan::dbu }] $held]

source [file join [file dirname [info script]] .. flow post_global_place.tcl]
