# Cells an ECO changed, and its clock tree, against the start database
set start_file [expr { [info exists ::env(ECO_BEFORE)] ? $::env(ECO_BEFORE) : "" }]
set final_file [expr { [info exists ::env(ECO_AFTER)] ? $::env(ECO_AFTER) : "" }]
set limit_percent [expr { [info exists ::env(ECO_LIMIT_PERCENT)] ? $::env(ECO_LIMIT_PERCENT) : 3.0 }]
set new_sinks [expr { [info exists ::env(ECO_NEW_SINKS)] && $::env(ECO_NEW_SINKS) ne "" ? $::env(ECO_NEW_SINKS) : 0 }]
foreach file [list $start_file $final_file] {
  if { $file eq "" || ![file readable $file] } {
    puts "CHANGES FAIL: missing database '$file'"
    exit 1
  }
}

proc read_block { file } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
set start_block [read_block $start_file]
set final_block [read_block $final_file]

# A case from tests/cases can plant its fault here
if { [info exists ::env(ECO_FAULT)] && $::env(ECO_FAULT) ne "" } {
  source $::env(ECO_FAULT)
}

# Cells as master and placement. Fill and decap cells (both spacers) are
# left out of the logic cells, and decap cells are listed apart.
proc cells { block kind } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set spacer [$master isFiller]
    set decap [expr { $spacer && [string match *decap* [$master getName]] }]
    if { ($kind eq "logic" && $spacer) || ($kind eq "decap" && !$decap) } {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Clock nets with their pins, and the tree's cells: every cell on a clock net
# that drives no data net (buffers, gates, dummy loads), macros aside
proc clock_tree { block } {
  set nets [dict create]
  set tree_cells [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set pins [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set drives_data 0
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL"
             && [[$output getNet] getSigType] ne "CLOCK" } {
          set drives_data 1
        }
      }
      if { !$drives_data } {
        dict set tree_cells [$inst getName] 1
      }
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $nets [dict keys $tree_cells]]
}

set failures {}
proc fail { message } {
  global failures
  if { [llength $failures] < 20 } {
    puts "changes: $message"
  }
  lappend failures $message
}

# Cell changes
set start_cells [cells $start_block logic]
set final_cells [cells $final_block logic]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set resized_moved 0
dict for {name cell} $final_cells {
  if { ![dict exists $start_cells $name] } {
    dict incr counts added
  } elseif { [lindex $cell 0] ne [lindex [dict get $start_cells $name] 0] } {
    dict incr counts resized
    if { [lrange $cell 1 end] ne [lrange [dict get $start_cells $name] 1 end] } {
      incr resized_moved
    }
  } elseif { $cell ne [dict get $start_cells $name] } {
    dict incr counts moved
  }
}
dict for {name cell} $start_cells {
  if { ![dict exists $final_cells $name] } {
    dict incr counts removed
  }
}
set changed [tcl::mathop::+ {*}[dict values $counts]]
set percent [expr { 100.0 * $changed / [dict size $start_cells] }]
puts [format "changes: %s against %s" $final_file $start_file]
puts [format "changes: %d cells at the start, %d added, %d removed, %d resized (%d of them moved), %d moved" \
  [dict size $start_cells] [dict get $counts added] [dict get $counts removed] [dict get $counts resized] \
  $resized_moved [dict get $counts moved]]
puts [format "changes: %d cells changed, %.2f %% against a limit of %.1f %%" $changed $percent $limit_percent]
if { $percent > $limit_percent } {
  fail [format "%.2f %% of the cells changed, over %.1f %%" $percent $limit_percent]
}

# Macros stay where they were
set macros 0
foreach inst [$start_block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr macros
    set name [$inst getName]
    if { ![dict exists $final_cells $name] || [dict get $final_cells $name] ne [dict get $start_cells $name] } {
      fail "macro $name was moved or removed"
    }
  }
}

# Decap cells are not counted, but should stay where they were
set start_decaps [cells $start_block decap]
set final_decaps [cells $final_block decap]
set kept 0
dict for {name cell} $start_decaps {
  if { [dict exists $final_decaps $name] && [dict get $final_decaps $name] eq $cell } {
    incr kept
  }
}
puts [format "changes: %d decap cells at the start, %d of them unchanged, %d in the result" \
  [dict size $start_decaps] $kept [dict size $final_decaps]]

# Clock tree
# Clock buffers may be resized, but none is added, removed or moved, and no
# clock net loses a pin. A functional ECO may join exactly ECO_NEW_SINKS added
# flip-flops to existing clock nets by their clock pins, and no other pin.
lassign [clock_tree $start_block] start_nets start_tree
lassign [clock_tree $final_block] final_nets final_tree
foreach name $start_tree {
  if { ![dict exists $final_cells $name] } {
    fail "clock-tree cell $name was removed"
  } elseif { [lrange [dict get $final_cells $name] 1 end] ne [lrange [dict get $start_cells $name] 1 end] } {
    fail "clock-tree cell $name was moved"
  }
}
foreach name $final_tree {
  if { ![dict exists $start_cells $name] } {
    fail "clock-tree cell $name was added"
  }
}
set sinks_added 0
dict for {name pins} $start_nets {
  if { ![dict exists $final_nets $name] } {
    fail "clock net $name is gone"
    continue
  }
  set final_pins [dict get $final_nets $name]
  if { $final_pins eq $pins } {
    continue
  }
  foreach pin $final_pins {
    if { $pin in $pins } {
      continue
    }
    set inst_name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$final_block findInst $inst_name]
    if { [lindex [split $pin /] end] eq "CLK" && ![dict exists $start_cells $inst_name]
         && $inst ne "NULL" && [string match {sg13g2_*df*} [[$inst getMaster] getName]] } {
      puts "changes: clock net $name gained the new flip-flop $inst_name"
      incr sinks_added
    } else {
      fail "clock net $name gained $pin"
    }
  }
  foreach pin $pins {
    if { $pin ni $final_pins } {
      fail "clock net $name lost $pin"
    }
  }
}
if { $sinks_added != $new_sinks } {
  fail "$sinks_added new flip-flops joined clock nets, $new_sinks expected"
}
foreach name [dict keys $final_nets] {
  if { ![dict exists $start_nets $name] } {
    fail "clock net $name was added"
  }
}
puts [format "changes: %d macros, %d clock nets and %d clock-tree cells compared" \
  $macros [dict size $start_nets] [llength $start_tree]]

if { [llength $failures] } {
  set shown [join [lrange $failures 0 2] ", "]
  if { [llength $failures] > 3 } {
    append shown " and [expr { [llength $failures] - 3 }] more"
  }
  puts "CHANGES FAIL: $shown"
  exit 1
}
if { $sinks_added } {
  puts [format "CHANGES PASS: %.2f %% of the cells changed, clock tree unchanged but for %d new flip-flops" \
    $percent $sinks_added]
} else {
  puts [format "CHANGES PASS: %.2f %% of the cells changed, clock tree unchanged" $percent]
}
