# Routed tgm against its area, hold-buffer, pin and top-metal targets
set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file $::env(CHECK_ODB)
set pin_order_file [expr { [info exists ::env(PIN_ORDER_FILE)] ? $::env(PIN_ORDER_FILE) : "$root/flow/pin_order.cfg" }]
foreach file [list $odb_file $pin_order_file] {
  if { ![file readable $file] } {
    puts "FINAL FAIL: missing $file"
    exit 1
  }
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A case from tests/cases can plant its fault here
if { [info exists ::env(CHECK_FAULT)] } {
  source $::env(CHECK_FAULT)
}

set failures {}
proc fail { message } {
  global failures
  puts "final: $message"
  lappend failures $message
}

proc square_microns { area } {
  global dbu
  return [expr { $area / $dbu / $dbu }]
}

# Cell areas
# Standard cells count without fill, decap and taps. Hold buffers are the
# cells that repair_timing -hold inserts, which it names hold<N> inside the
# module of the path it repairs, and any delay cell, since only hold repair
# places those.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { ![$master isCore] || [$master isFiller] || [string match *decap* [$master getName]]
       || [$master getType] eq "CORE_WELLTAP" } {
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]
       || [string match sg13g2_dlygate* [$master getName]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
  }
}

# Routing
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed_nets
  }
}
puts [format "final: %s, %d routed nets" $odb_file $routed_nets]
if { $routed_nets == 0 } {
  fail "the database holds no routed wire"
}

# Utilisation and aspect
# 54% and 1.6 are the specification's, and the bands allow for the outline
# being fixed before the last repairs.
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilisation [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "final: utilisation %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2), band 50 to 58 %%" \
  $utilisation [square_microns $cell_area] [square_microns $macro_area] [square_microns $core_area]]
if { $utilisation < 50.0 || $utilisation > 58.0 } {
  fail [format "utilisation %.1f %% is outside 50 to 58 %%" $utilisation]
}
set aspect [expr { double([$core dx]) / [$core dy] }]
puts [format "final: core %.2f x %.2f um, aspect %.3f, band 1.5 to 1.7" \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $aspect]
if { $aspect < 1.5 || $aspect > 1.7 } {
  fail [format "aspect ratio %.3f is outside 1.5 to 1.7" $aspect]
}

# Hold buffers
set hold_percent [expr { 100.0 * $hold_area / $cell_area }]
puts [format "final: hold buffers %d, %.0f um2, %.2f %% of standard-cell area, limit 8 %%" \
  $hold_count [square_microns $hold_area] $hold_percent]
if { $hold_percent >= 8.0 } {
  fail [format "hold buffers take %.2f %% of the standard-cell area" $hold_percent]
}

# Pin order file
# An edge name opens its list, then one port or bus range a line, in
# placement order (north left to right, west top to bottom).
set edges [dict create]
set edge ""
set stream [open $pin_order_file]
while { [gets $stream line] >= 0 } {
  set line [string trim [regsub {#.*} $line ""]]
  if { $line eq "" } {
    continue
  }
  if { $line in {north south east west} } {
    set edge $line
    dict set edges $edge {}
  } elseif { $edge ne "" && [regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> name first last] } {
    set step [expr { $last >= $first ? 1 : -1 }]
    for { set bit $first } { $bit != $last + $step } { incr bit $step } {
      dict lappend edges $edge "$name\[$bit\]"
    }
  } elseif { $edge ne "" && [regexp {^\w+$} $line] } {
    dict lappend edges $edge $line
  } else {
    close $stream
    puts "FINAL FAIL: cannot read '$line' in $pin_order_file"
    exit 1
  }
}
close $stream

# Pin sides and order
set die [$block getDieArea]
set placed [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] == 0 } {
    fail "port [$bterm getName] has [llength $bpins] pins"
    continue
  }
  dict set placed [$bterm getName] [lindex [[lindex $bpins 0] getBoxes] 0]
}
set listed [concat {*}[dict values $edges]]
foreach name [dict keys $placed] {
  if { $name ni $listed } {
    fail "port $name is not in the pin order file"
  }
}
dict for {edge names} $edges {
  set keys {}
  foreach name $names {
    if { ![dict exists $placed $name] } {
      fail "$name in the pin order file is not a port"
      continue
    }
    set box [dict get $placed $name]
    switch $edge {
      north { set on_edge [expr { [$box yMax] == [$die yMax] }]; set key [$box xMin] }
      south { set on_edge [expr { [$box yMin] == [$die yMin] }]; set key [$box xMin] }
      west { set on_edge [expr { [$box xMin] == [$die xMin] }]; set key [expr { -[$box yMin] }] }
      east { set on_edge [expr { [$box xMax] == [$die xMax] }]; set key [expr { -[$box yMin] }] }
    }
    if { !$on_edge } {
      fail "port $name is not on the $edge edge"
    }
    lappend keys [list $key $name]
  }
  set order [lmap entry [lsort -integer -index 0 $keys] { lindex $entry 1 }]
  foreach expected $names actual $order {
    if { $expected ne $actual } {
      fail "$edge pins out of order: $actual stands where $expected should"
      break
    }
  }
  puts "final: [llength $names] ports listed on the $edge edge"
}

# TopMetal2
# Routed wires and vias, grid wires and vias, pins, obstructions and fill of
# the block, and the geometry of every master placed in it.
set tech [ord::get_db_tech]
set top_layers [list [$tech findLayer TopMetal2] [$tech findLayer TopVia2]]
if { "NULL" in $top_layers } {
  puts "FINAL FAIL: the technology has no TopMetal2 or TopVia2 layer"
  exit 1
}
set top_shapes [dict create]

proc on_top { layer } {
  global top_layers
  return [expr { $layer ne "NULL" && $layer in $top_layers }]
}

proc via_on_top { via } {
  if { $via eq "NULL" } {
    return 0
  }
  return [expr { [on_top [$via getTopLayer]] || [on_top [$via getBottomLayer]] }]
}

proc box_on_top { box } {
  if { [$box isVia] } {
    return [via_on_top [$box getTechVia]]
  }
  return [on_top [$box getTechLayer]]
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      set found [via_on_top [$decoder getTechVia]]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      set found [via_on_top [$decoder getVia]]
    } else {
      set found [on_top [$decoder getLayer]]
    }
    if { $found } {
      dict incr top_shapes "wire of [$net getName]"
      break
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        set found [expr { [via_on_top [$sbox getTechVia]] || [via_on_top [$sbox getBlockVia]] }]
      } else {
        set found [on_top [$sbox getTechLayer]]
      }
      if { $found } {
        dict incr top_shapes "grid of [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [box_on_top $box] } {
        dict incr top_shapes "pin [$bterm getName]"
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if { [box_on_top [$obstruction getBBox]] } {
    dict incr top_shapes "obstruction"
  }
}
foreach fill [$block getFills] {
  if { [on_top [$fill getTechLayer]] } {
    dict incr top_shapes "fill"
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if { [box_on_top $box] } {
      dict incr top_shapes "master $name"
    }
  }
}
dict for {owner count} $top_shapes {
  fail "$owner uses TopMetal2 or TopVia2 ($count)"
}
if { [dict size $top_shapes] == 0 } {
  puts "final: nothing on TopMetal2 or TopVia2"
}

if { [llength $failures] } {
  set shown [join [lrange $failures 0 2] ", "]
  if { [llength $failures] > 3 } {
    append shown " and [expr { [llength $failures] - 3 }] more"
  }
  puts "FINAL FAIL: $shown"
  exit 1
}
puts "FINAL PASS: $odb_file"
