# Margins that the clock gates of revision 1.2 can move, on a placed or
# clock-tree database: the accumulate loop, the read paths from the macros,
# hold at the bank write data and the clock-gate enables
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MARGIN_ODB) $::env(MARGIN_SDC)
if { [string match 4_* $::env(MARGIN_ODB)] } {
  set ::clock_tree_built 1
  read_sdc $::env(TGM_SDC)
}
estimate_parasitics -placement

proc worst { delay scene args } {
  set paths [find_timing_paths -path_delay $delay -scenes $scene {*}$args -group_path_count 1]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set write_data {}
set read_data {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [string match *u_acc_* [$inst getName]] } {
    lappend write_data {*}[get_pins [$inst getName]/B_DIN*]
  }
  lappend read_data {*}[get_pins [$inst getName]/A_DOUT*]
}
set enables [get_pins -hierarchical */u_cell/GATE]
puts "margins: [llength $write_data] bank write data pins, [llength $read_data] macro read data pins,\
  [llength $enables] clock-gate enables"
puts "margin loop setup slow: [worst max slow -to $write_data] ns"
puts "margin write data hold fast: [worst min fast -to $write_data] ns"
puts "margin read path setup slow: [worst max slow -from $read_data] ns"
puts "margin gate enable setup slow: [worst max slow -to $enables] ns"
puts "margin gate enable hold fast: [worst min fast -to $enables] ns"
report_checks -path_delay max -scenes slow -to $enables -format end -group_path_count 10
report_checks -path_delay max -scenes slow -from $read_data -fields {slew cap fanout}
report_checks -path_delay max -scenes slow -to $write_data -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -to $write_data

# Port registers furthest from the mean register arrival
if { [string match 4_* $::env(MARGIN_ODB)] } {
  set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
  source [file join $flow_dir plan.tcl]
  source [file join $flow_dir clock_measure.tcl]
  foreach corner {slow fast} {
    set mean [lindex [clocks::register_spread $corner] 0]
    set offsets {}
    foreach inst [clocks::port_registers {pt_* map_*}] {
      set pin [get_pins [string map {\\ {}} [$inst getName]]/CLK]
      set time [clocks::arrival $pin $corner]
      if { $time ne "" } {
        lappend offsets [list [format %+.3f [expr { $time - $mean }]] [$inst getName]]
      }
    }
    set offsets [lsort -real -index 0 $offsets]
    puts "margin port registers $corner, mean [format %.3f $mean] ns, earliest: [lrange $offsets 0 4]"
    puts "margin port registers $corner, latest: [lrange $offsets end-4 end]"
  }
}

# Worst clock-pin slew at the registers, macros left out
if { [string match 4_* $::env(MARGIN_ODB)] } {
  set worst 0.0
  set worst_pin ""
  foreach pin [clocks::register_pins] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts "margin register clock-pin slew, worst of both corners: [format %.3f $worst] ns at $worst_pin"
}
