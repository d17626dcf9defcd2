# Spare cells of a stepping against the placed base: none lost, masters and
# places kept, and what each cluster holds
# SPARE_PLACED and SPARE_ODB are databases; SPARE_FAULT, if given, is sourced
# on the stepping before the comparison.
proc read_block { odb } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  return [[$db getChip] getBlock]
}

proc spare_cells { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
  }
  return $cells
}

set placed [spare_cells [read_block $::env(SPARE_PLACED)]]
set block [read_block $::env(SPARE_ODB)]
if { [info exists ::env(SPARE_FAULT)] && $::env(SPARE_FAULT) ne "" } {
  source $::env(SPARE_FAULT)
}
set final [spare_cells $block]
if { [dict size $placed] == 0 } {
  puts "SPARE FAIL: no spare cell in $::env(SPARE_PLACED)"
  exit 1
}

# Cells lost, resized or moved since placement
# Detailed placement after the hook legalizes every cell, so a spare may
# stand up to a cluster's spread from where the hook put it.
set reach [expr { 60 * [$block getDbUnitsPerMicron] }]
set failures 0
set resized 0
dict for {name cell} $placed {
  lassign $cell master x y
  if { ![dict exists $final $name] } {
    puts "SPARE FAIL: $name ($master) is gone"
    incr failures
    continue
  }
  lassign [dict get $final $name] final_master final_x final_y
  if { $final_master ne $master } {
    puts "spare: $name resized from $master to $final_master"
    incr resized
  }
  if { abs($final_x - $x) + abs($final_y - $y) > $reach } {
    puts "SPARE FAIL: $name moved [expr { (abs($final_x - $x) + abs($final_y - $y)) / 1000.0 }] um"
    incr failures
  }
}
foreach name [dict keys $final] {
  if { ![dict exists $placed $name] } {
    puts "spare: $name is new since placement"
  }
}

# Table by master
set counts [dict create]
dict for {name cell} $final {
  dict incr counts [lindex $cell 0]
}
puts "spare: [dict size $final] cells in [llength [lsort -unique [lmap name [dict keys $final] { regsub {_[a-z0-9]+_[0-9]+$|_gate$} $name {} }]]] clusters"
foreach master [lsort [dict keys $counts]] {
  puts [format "spare: %-24s %4d" $master [dict get $counts $master]]
}
if { $failures > 0 } {
  puts "SPARE FAIL: $failures spare cells lost or moved"
  exit 1
}
puts "SPARE PASS: [dict size $placed] spare cells as placed, $resized resized"
