# Placed tgm against its floorplan and scan targets
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set odb_file [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb" }]
if { ![file exists $odb_file] } {
  puts "FLOORPLAN FAIL: no placed database $odb_file"
  exit 1
}
read_db $odb_file
source [file join $flow_dir plan.tcl]

set failures 0
proc fail { message } {
  global failures
  puts "FLOORPLAN FAIL: $message"
  incr failures
}

proc microns { value } {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Utilisation
# Standard cells without fill, decap or taps, plus macros, over the core.
set cell_area 0
set macro_area 0
foreach inst [$plan::block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![$master isFiller] && ![string match *decap* [$master getName]]
             && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core_area [expr { double($plan::core_width) * $plan::core_height }]
set utilisation [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set target [expr { 100.0 * $::env(FLOORPLAN_UTILISATION) }]
set band 4.0
puts [format "utilisation %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilisation \
  [expr { $cell_area / $plan::dbu / $plan::dbu }] [expr { $macro_area / $plan::dbu / $plan::dbu }] \
  [expr { $core_area / $plan::dbu / $plan::dbu }]]
if { abs($utilisation - $target) > $band } {
  fail [format "utilisation %.1f %% is outside %.0f +- %.0f %%" $utilisation $target $band]
}

# Aspect ratio
set aspect [expr { double($plan::core_width) / $plan::core_height }]
puts [format "core %s x %s um, aspect %.3f" [microns $plan::core_width] [microns $plan::core_height] $aspect]
if { abs($aspect - $::env(FLOORPLAN_ASPECT)) > 0.05 } {
  fail [format "aspect ratio %.3f is not %s" $aspect $::env(FLOORPLAN_ASPECT)]
}

# Macro sites and orientations
set roles {}
foreach inst [plan::macros] {
  set role [plan::role $inst]
  if { $role eq "" || ![dict exists $plan::sites $role] } {
    fail "macro [$inst getName] has no role in the floorplan"
    continue
  }
  lappend roles $role
  lassign [dict get $plan::sites $role] master x y orient
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient } {
    fail "$role ([$inst getName]) is at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient],\
      planned ([microns $x], [microns $y]) $orient"
  }
  if { ![$inst isFixed] } {
    fail "$role is not fixed"
  }
}
if { [lsort $roles] ne [lsort [dict keys $plan::sites]] } {
  fail "macros found for [lsort $roles], planned [lsort [dict keys $plan::sites]]"
}

# Corners and edges, as the plan has them
set core_right [expr { $plan::core_x + $plan::core_width }]
set core_top [expr { $plan::core_y + $plan::core_height }]
foreach inst [plan::macros] {
  set role [plan::role $inst]
  set box [$inst getBBox]
  switch -glob $role {
    acc_b0_* { set against_side [expr { [$box xMin] == $plan::core_x }] }
    acc_b1_* { set against_side [expr { $core_right - [$box xMax] < $plan::site_width }] }
    map_* { set against_side [expr { [$box yMin] == $plan::core_y }] }
  }
  if { [string match acc_b*_w0 $role] && $core_top - [$box yMax] >= $plan::row_height } {
    fail "$role is not against the north edge"
  }
  if { !$against_side } {
    fail "$role is not against its core edge"
  }
}

# Keep-outs
# No row enters a macro's halo, every macro carries its halo, and each bank
# channel keeps its partial blockage.
foreach inst [plan::macros] {
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $plan::halo }]
  set y1 [expr { [$box yMin] - $plan::halo }]
  set x2 [expr { [$box xMax] + $plan::halo }]
  set y2 [expr { [$box yMax] + $plan::halo }]
  foreach row [$plan::block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1 } {
      fail "row [$row getName] enters the halo of [$inst getName]"
      break
    }
  }
  set halo [$inst getHalo]
  if { $halo eq "NULL" || [$halo xMin] < $plan::halo || [$halo yMin] < $plan::halo
       || [$halo xMax] < $plan::halo || [$halo yMax] < $plan::halo } {
    fail "[$inst getName] has no halo of $::env(MACRO_HALO) um"
  }
}
foreach bank [dict keys $plan::channels] {
  lassign [dict get $plan::channels $bank] x1 y1 x2 y2
  set found 0
  foreach blockage [$plan::block getBlockages] {
    set box [$blockage getBBox]
    if { [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2
         && [$blockage isSoft] && [$blockage getMaxDensity] > 0 } {
      set found 1
    }
  }
  if { !$found } {
    fail "the $bank channel has no partial placement blockage"
  }
}

# Pins: each on its planned edge, in the pin order file's order
set edges [plan::read_pin_order $::env(PIN_ORDER_FILE)]
set listed [concat {*}[dict values $edges]]
set pins {}
foreach bterm [$plan::block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  dict set pins $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
  if { $name ni $listed } {
    fail "port $name is not in $::env(PIN_ORDER_FILE)"
  }
}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
foreach edge [dict keys $edges] {
  set names [dict get $edges $edge]
  set placed {}
  foreach name $names {
    if { ![dict exists $pins $name] } {
      fail "$name in $::env(PIN_ORDER_FILE) is not a port"
      continue
    }
    lassign [dict get $pins $name] x1 y1 x2 y2 layer
    if { $layer ni $pin_layers } {
      fail "port $name is on $layer"
    }
    switch $edge {
      north {
        set on_edge [expr { $y2 == [$plan::die yMax] }]
        set key $x1
      }
      west {
        set on_edge [expr { $x1 == [$plan::die xMin] }]
        set key [expr { -$y1 }]
      }
      south {
        set on_edge [expr { $y1 == [$plan::die yMin] }]
        set key $x1
      }
      east {
        set on_edge [expr { $x2 == [$plan::die xMax] }]
        set key [expr { -$y1 }]
      }
    }
    if { !$on_edge } {
      fail "port $name is not on the $edge edge"
    }
    lappend placed [list $key $name]
  }
  set order [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
  if { $order ne $names } {
    foreach expected $names actual $order {
      if { $expected ne $actual } {
        fail "$edge pins are out of order: $actual stands where $expected should"
        break
      }
    }
  }
}

# Signal routing layers
set tech [ord::get_db_tech]
set layer_numbers {}
foreach layer {Metal1 Metal5} {
  dict set layer_numbers $layer [[$tech findLayer $layer] getRoutingLevel]
}
set low [$tech findLayer $::env(MIN_ROUTING_LAYER)]
set high [$tech findLayer $::env(MAX_ROUTING_LAYER)]
puts "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
if { $low eq "NULL" || $high eq "NULL"
     || [$low getRoutingLevel] < [dict get $layer_numbers Metal1]
     || [$high getRoutingLevel] > [dict get $layer_numbers Metal5] } {
  fail "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) leave Metal1 to Metal5"
}

# Scan chains
# Followed from each scan_in port through the scan inputs and any buffers to
# a scan_out port.
proc next_scan_input { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} } {
      set output [$inst findITerm X]
      if { [$output getNet] ne "NULL" } {
        return [next_scan_input [$output getNet]]
      }
    }
  }
  return ""
}

proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      set output [$inst findITerm X]
      if { [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port] } {
        return 1
      }
    }
  }
  return 0
}

# Clock port behind a flip-flop's clock pin, through buffers and clock gates
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if { $iterm eq "NULL" } {
      set iterm [$inst findITerm A]
    }
    if { $iterm eq "NULL" } {
      return ""
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$plan::block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    incr scan_flops
  }
}
if { $scan_flops == 0 } {
  puts "scan: no scan flip-flops yet, chains not checked"
} else {
  set chained 0
  for { set chain 0 } { $chain < 8 } { incr chain } {
    set bterm [$plan::block findBTerm "scan_in\[$chain\]"]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      fail "scan chain $chain has no scan_in port"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set ended 0
    set clocks {}
    while { $length <= $scan_flops } {
      if { [reaches_port $net "scan_out\[$chain\]"] } {
        set ended 1
        break
      }
      set scan_input [next_scan_input $net]
      if { $scan_input eq "" } {
        break
      }
      incr length
      dict incr clocks [clock_root [[$scan_input getInst] findITerm CLK]]
      set net [[[$scan_input getInst] findITerm Q] getNet]
      if { $net eq "NULL" } {
        break
      }
    }
    puts "scan chain $chain: $length flip-flops, clocks $clocks"
    if { !$ended || $length == 0 } {
      fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    set clock [expr { $chain == 7 ? "clk_apb" : "clk_core" }]
    if { [dict keys $clocks] ne [list $clock] } {
      fail "scan chain $chain is not clocked by $clock alone"
    }
    incr chained $length
  }
  if { $chained != $scan_flops } {
    fail "$chained of $scan_flops scan flip-flops are on the eight chains"
  }
}

if { $failures } {
  puts "FLOORPLAN FAIL: $failures findings in $odb_file"
  exit 1
}
puts "FLOORPLAN PASS: $odb_file"
