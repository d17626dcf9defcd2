# ECO round on a routed tgm database against the sign-off parasitics
source [file join [file dirname [info script]] eco_session.tcl]

eco::load $::env(ECO_START_ODB) $::env(ECO_SPEF_DIR) $::env(ECO_SDC)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# Cells other than fill, as master, location and orientation
proc cell_snapshot { block } {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins of every signal net
proc net_snapshot { block } {
  set nets [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells added, resized, moved and removed since the start
proc cell_changes { start_cells cells } {
  set changes [dict create added {} resized {} moved {} removed {}]
  dict for {name cell} $cells {
    if { ![dict exists $start_cells $name] } {
      dict lappend changes added $name
    } elseif { [lindex $cell 0] ne [lindex [dict get $start_cells $name] 0] } {
      dict lappend changes resized $name
    } elseif { $cell ne [dict get $start_cells $name] } {
      dict lappend changes moved $name
    }
  }
  dict for {name cell} $start_cells {
    if { ![dict exists $cells $name] } {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Resized start cells that no longer fit where they stand are restored, and
# the nets they drive are returned
proc revert_overlaps { block start_cells } {
  set core [$block getCoreArea]
  set rows [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] } {
      continue
    }
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      set halo [$inst getHalo]
      set margins [expr { $halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }]
      lassign $margins left bottom right top
      lappend obstacles [list [expr { [$box xMin] - $left }] [expr { [$box yMin] - $bottom }] \
        [expr { [$box xMax] + $right }] [expr { [$box yMax] + $top }]]
    } else {
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
    }
  }

  set reverted {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $start_cells $name] } {
      continue
    }
    set start_master [lindex [dict get $start_cells $name] 0]
    if { [[$inst getMaster] getName] eq $start_master } {
      continue
    }
    set box [$inst getBBox]
    set fits [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] }]
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x_min x_max other_name
      if { $other_name ne $name && $x_min < [$box xMax] && $x_max > [$box xMin] } {
        set fits 0
      }
    }
    foreach obstacle $obstacles {
      lassign $obstacle x_min y_min x_max y_max
      if { $x_min < [$box xMax] && $x_max > [$box xMin] && $y_min < [$box yMax] && $y_max > [$box yMin] } {
        set fits 0
      }
    }
    if { !$fits } {
      $inst swapMaster [[ord::get_db] findMaster $start_master]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { [$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
          lappend reverted [$net getName]
        }
      }
    }
  }
  return $reverted
}

# Clock tree
# Clock nets are set dont_touch, so that repair neither buffers them nor puts
# a hold buffer on one. So are the tree's buffers and dummy loads. Clock
# gates stay free, because a dont_touch pin stops the buffering of the scan
# enable and gate nets that reach it (RSZ-3006).
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  lappend clock_nets [$net getName]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set data_pins 0
    set data_inputs 0
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if { $pin_net eq "NULL" || [$pin_net getSigType] in {CLOCK POWER GROUND} } {
        continue
      }
      incr data_pins
      if { [$pin isInputSignal] } {
        incr data_inputs
      }
    }
    if { $data_pins == $data_inputs } {
      lappend clock_cells [$inst getName]
      if { $data_pins == 0 } {
        $inst setDoNotTouch 1
      }
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  if { [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" } {
    utl::error FLW 961 "Register clock net [get_full_name $net] is not marked as a clock net."
  }
}
utl::info FLW 962 "[llength $clock_nets] clock nets and [llength $clock_cells] clock-tree cells are held."

# Start
set start_cells [cell_snapshot $block]
set start_nets [net_snapshot $block]
eco::report start $reports/6_eco_start.rpt

# Repair
# Only the filler masters are taken out. Decap cells are spacers as well, but
# they stay where the flow put them.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Functional change, where the round carries one
# It comes after the start of incremental routing, so that its new nets are
# routed. The clock nets that it joins new flip-flops to are then held as the
# change left them.
if { [env_var_exists_and_non_empty ECO_EDIT_TCL] } {
  source $::env(ECO_EDIT_TCL)
  set edited_nets [net_snapshot $block]
  foreach name $clock_nets {
    dict set start_nets $name [dict get $edited_nets $name]
  }
}

# Slew repair with sizing as the tool chooses
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Every start cell keeps its place. A cell that grew into its neighbour, a
# macro or the core edge takes its old master back, and a buffer next to it
# drives its net instead. The net keeps its extracted wire, so the timer
# still sees the load that the buffer takes over. From then on no cell may
# grow, and buffer removal is left out for the same reason.
set reverted_nets [revert_overlaps $block $start_cells]
foreach name $reverted_nets {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  insert_buffer -net [sta::find_net $name] -buffer_cell sg13g2_buf_4 -buffer_name eco_drive \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
utl::info FLW 970 "[llength $reverted_nets] nets of resized cells that did not fit in place are buffered instead."
set_opt_config -sizing_area_limit 1.0
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

set before_timing_repair [cell_snapshot $block]
set setup_slack [expr { min([sta::worst_slack -max -scene slow], [sta::worst_slack -max -scene fast]) }]
if { $setup_slack < 0 } {
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose

# Hold buffers can drive long wires, so slew is repaired once more, where
# timing repair changed a cell. On an unchanged design the call finds only
# what the last one left, and after an incremental reroute it can stop on a
# route that misses a pin (RSZ-0074).
if { [cell_snapshot $block] ne $before_timing_repair } {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
} else {
  utl::info FLW 971 "Timing repair changed no cell; no further slew repair."
}
eco::report repaired $reports/6_eco_repaired.rpt

# Legal placement
# Start cells are locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 963 "ECO placement has $violations violations."
}

# Changes
set cells [cell_snapshot $block]
set nets [net_snapshot $block]
set changes [cell_changes $start_cells $cells]

# Clock nets and clock-tree cells must come out as they went in
foreach name $clock_nets {
  if { ![dict exists $nets $name] || [dict get $nets $name] ne [dict get $start_nets $name] } {
    utl::error FLW 964 "Clock net $name was reconnected by the repair."
  }
}
foreach name $clock_cells {
  if { ![dict exists $cells $name]
       || [lrange [dict get $cells $name] 1 end] ne [lrange [dict get $start_cells $name] 1 end] } {
    utl::error FLW 965 "Clock-tree cell $name was removed or moved by the repair."
  }
}

# Wires of changed nets
# A net is rerouted where its pins changed or where one of its cells was
# added, resized or moved.
set changed_nets [dict create]
dict for {name pins} $nets {
  if { ![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins } {
    dict set changed_nets $name 1
  }
}
if { [info exists ::eco::edited_nets] } {
  foreach name $::eco::edited_nets {
    dict set changed_nets $name 1
  }
}
foreach name [concat {*}[dict values [dict remove $changes removed]]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set changed_nets [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 966 "[dict size $changed_nets] nets changed, $destroyed wires removed for rerouting."
global_route -end_incremental

# Detailed routing
set route_arguments [list -output_drc $reports/6_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rule again
set round 0
while { [check_antennas] > 0 && $round < 3 } {
  repair_antennas
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $reports/6_eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 967 "The ECO left unrouted nets."
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 968 "Placement after fill has $violations violations."
}

# Clock tree after routing and antenna repair
set nets [net_snapshot $block]
foreach name $clock_nets {
  if { ![dict exists $nets $name] || [dict get $nets $name] ne [dict get $start_nets $name] } {
    utl::error FLW 969 "Clock net $name was reconnected after routing."
  }
}

# Changes against the start, fill and decap cells aside
proc without_spacers { cells } {
  return [dict filter $cells script {name cell} {
    expr { ![[[ord::get_db] findMaster [lindex $cell 0]] isFiller] }
  }]
}
set logic_cells [without_spacers $start_cells]
set changes [cell_changes $logic_cells [without_spacers [cell_snapshot $block]]]
set changed [tcl::mathop::+ {*}[lmap {kind names} $changes { llength $names }]]
puts [format "ECO cells: %d at the start, added %d, resized %d, moved %d, removed %d, %d changed (%.2f %%)" \
  [dict size $logic_cells] [llength [dict get $changes added]] [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] [llength [dict get $changes removed]] $changed \
  [expr { 100.0 * $changed / [dict size $logic_cells] }]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
