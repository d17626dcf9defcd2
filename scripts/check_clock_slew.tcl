# Slew at every clock-tree pin of the routed tgm in one mode, at each corner
set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set sdc_file $root/constraints/tgm_$mode.sdc
set rules_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set work $root/build/checks/clock_slew
file mkdir $work

# The SDC limits data slew only, so the clock pins are held to that limit
# here. The sign-off figure for register clock pins at typical is shown
# beside it and does not decide the verdict.
set slew_limit 1.2
set typical_figure 0.150

proc verdict { message } {
  puts "CLOCK_SLEW $message"
  exit [expr { ![string match PASS* $message] }]
}

# Libraries by corner
set cell_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
}
set corner_names {}
set inputs [list $odb_file $sdc_file $rules_file]
foreach {corner cell_suffix sram_suffix} $corners {
  lappend corner_names $corner
  lappend inputs $cell_libraries/sg13g2_stdcell_$cell_suffix.lib
  foreach macro $macros {
    lappend inputs $sram_libraries/${macro}_$sram_suffix.lib
  }
}
foreach file $inputs {
  if { ![file readable $file] } {
    verdict "FAIL: $mode, missing $file"
  }
}

define_corners {*}$corner_names
foreach {corner cell_suffix sram_suffix} $corners {
  read_liberty -corner $corner $cell_libraries/sg13g2_stdcell_$cell_suffix.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram_libraries/${macro}_$sram_suffix.lib
  }
}
read_db $odb_file

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Parasitics
# One extraction with the flow's rules serves every corner. Both modes read
# the same layout, so the SPEF of the first run is kept under the database's
# path and reused while it is newer than the database.
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    incr routed_nets
  }
}
set estimated [expr { $routed_nets == 0 }]
if { $estimated } {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "clock_slew: $odb_file is not routed, parasitics estimated from placement"
} else {
  set spef_file $work/[string map {/ _} [file normalize $odb_file]].spef
  if { ![file exists $spef_file] || [file mtime $spef_file] < [file mtime $odb_file] } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules_file
    write_spef $spef_file.part
    file rename -force $spef_file.part $spef_file
  }
  read_spef $spef_file
  puts "clock_slew: $routed_nets routed nets, parasitics from $spef_file"
}

# A case from tests/cases can plant its fault here
if { [info exists ::env(CHECK_FAULT)] } {
  source $::env(CHECK_FAULT)
}

# Clock-tree pins
# Every pin that the timer marks as carrying a clock: the clock ports,
# buffer and inverter pins, clock-gate clock pins and the clock pins of
# registers and macros.
set tree_pins {}
foreach name {clk_core clk_apb} {
  lappend tree_pins [sta::get_port_pin_error port [get_ports $name]]
}
foreach pin [get_pins -hierarchical *] {
  if { [sta::is_clock $pin] } {
    lappend tree_pins $pin
  }
}
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}
set kinds [dict create]
set sinks [dict create]
foreach pin $tree_pins {
  set name [get_full_name $pin]
  if { [$pin is_top_level_port] } {
    dict incr kinds port
    continue
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { [$master isBlock] } {
    dict incr kinds macro
    dict set sinks $name 1
  } elseif { [dict exists $register_pins $name] } {
    dict incr kinds register
    dict set sinks $name 1
  } elseif { [regexp {lgcp|buf|inv|mux|dly} [$master getName] kind] } {
    dict incr kinds $kind
  } else {
    dict incr kinds other
  }
}
puts "clock_slew: $mode, [llength $tree_pins] clock-tree pins ($kinds)"
if { ![dict exists $kinds register] || ![dict exists $kinds macro] } {
  verdict "FAIL: $mode, the clock network reaches no register or no macro"
}

# Annotation of the clock nets
# The timer lists every driver without parasitics, which includes tie cells,
# unused macro outputs and the open outputs of the tree's dummy loads
# (clkload<N>). None of them may drive a loaded net of the tree.
if { !$estimated } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    verdict "FAIL: $mode, cannot read the parasitic annotation report"
  }
  set tree_names [dict create]
  foreach pin $tree_pins {
    dict set tree_names [get_full_name $pin] 1
  }
  foreach line [split $annotation \n] {
    set name [lindex [string trim $line] 0]
    if { $name eq "" || ![dict exists $tree_names $name] } {
      continue
    }
    set net [[get_pins $name] net]
    if { $net ne "NULL" && [llength [get_pins -of_objects $net]] > 1 } {
      verdict "FAIL: $mode, clock-tree driver $name has no extracted parasitics"
    }
  }
  puts "clock_slew: $unannotated unannotated drivers, none on a loaded clock net"
}

# Slew by corner
set over {}
foreach corner $corner_names {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set sink_worst 0.0
  set sink_worst_pin ""
  set count 0
  foreach pin $tree_pins {
    set name [get_full_name $pin]
    set vertex [lindex [$pin vertices] end]
    foreach edge {rise fall} {
      set slew [string trim [$vertex slew_scenes_string $edge [list $scene] max 0 4]]
      if { ![string is double -strict $slew] } {
        verdict "FAIL: $mode, cannot read the slew '$slew' at $name"
      }
      if { $slew > $worst } {
        set worst $slew
        set worst_pin $name
      }
      if { [dict exists $sinks $name] && $slew > $sink_worst } {
        set sink_worst $slew
        set sink_worst_pin $name
      }
      if { $slew > $slew_limit } {
        incr count
        if { $count <= 3 } {
          puts [format "clock_slew: %s %s %s %s %.3f ns over %.1f ns" $mode $corner $name $edge $slew $slew_limit]
        }
      }
    }
  }
  puts [format "clock_slew: %s %s worst %.3f ns at %s, at a register or macro %.3f ns at %s, %d over %.1f ns" \
    $mode $corner $worst $worst_pin $sink_worst $sink_worst_pin $count $slew_limit]
  if { $count } {
    lappend over "$count at $corner"
  }
  if { $corner eq "typ" } {
    set typical_worst $worst
    set typical_sink_worst $sink_worst
  }
}
puts [format "clock_slew: %s typ worst at a register or macro %.3f ns, sign-off figure %.3f ns" \
  $mode $typical_sink_worst $typical_figure]

if { [llength $over] } {
  verdict "FAIL: $mode, clock-tree slew over $slew_limit ns ([join $over {, }])"
}
if { $estimated } {
  verdict "FAIL: $mode, the database is not routed, so no extracted parasitics (worst at typ [format %.3f $typical_worst] ns, estimated)"
}
verdict [format "PASS: %s, every clock-tree pin within %.1f ns at slow, typ and fast, worst at typ %.3f ns" \
  $mode $slew_limit $typical_worst]
