# Constraints on the built tree
# SDC_FILE is unset at this stage, so the source constraints come under a
# name of their own. Reading them again with the tree built puts the port
# budgets on the registers' mean arrival.
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock_measure.tcl]

set ::clock_tree_built 1
read_sdc $::env(TGM_SDC)

# Clock nets over the fanout limit
# The builder gives the root of a small tree (a gated branch or clk_apb, 60 to
# 70 sinks) 16 loads, twice the kit's limit. The loads of such a net are
# split by position into groups of up to 8, each behind a buffer of its own,
# which delays every branch of that tree alike.
set block [ord::get_db_block]
set split 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads [clocks::loads $net]
  if { [llength $loads] <= 8 } {
    continue
  }
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set size [expr { ([llength $loads] + $groups - 1) / $groups }]
  set loads [lsort -command {apply {{a b} {
    expr { [lindex [clocks::position $a] 0] - [lindex [clocks::position $b] 0] }
  }}} $loads]
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set group [lrange $loads $first [expr { $first + $size - 1 }]]
    set x 0
    set y 0
    foreach iterm $group {
      lassign [clocks::position $iterm] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set location [list [ord::dbu_to_microns [expr { $x / [llength $group] }]] \
      [ord::dbu_to_microns [expr { $y / [llength $group] }]]]
    insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -location $location \
      -load_pins [lmap iterm $group { clocks::sta_pin $iterm }] \
      -buffer_name clksplit_$split -net_name clknet_split_$split
    incr split
  }
}
utl::info FLW 905 "Split clock loads over the fanout limit behind $split buffers."
estimate_parasitics -placement

# SRAM clocks
# Each SRAM clock pin goes on the net of the register tree whose arrival at
# its loads, at the slow corner, lies nearest the mean register arrival less
# the pin's advance.
# Read clocks (A_CLK, and the map macros' only clock) are early by the full
# advance. B_CLK ends the accumulate loop, so it gets only the small advance
# that hold on B_DIN at the fast corner asks for.
set corner slow
set register_mean [lindex [clocks::register_spread $corner] 0]
set advances [dict create A_CLK $::env(SRAM_READ_CLOCK_ADVANCE) B_CLK $::env(SRAM_WRITE_CLOCK_ADVANCE)]
set reaches [list [plan::microns 400] [plan::microns 800]]

set candidates {}
clocks::refresh
foreach net [clocks::tree_nets] {
  set driver [clocks::driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set times {}
  foreach iterm [clocks::loads $net] {
    lappend times [clocks::arrival [clocks::sta_pin $iterm] $corner]
  }
  set times [lsearch -all -inline -not -exact $times ""]
  if { [llength $times] == 0 } {
    continue
  }
  set time [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set points {}
  foreach iterm [concat [list $driver] [clocks::loads $net]] {
    lappend points [clocks::position $iterm]
  }
  dict set candidates [$net getName] [list $net $time [llength [clocks::loads $net]] $points]
}
utl::info FLW 902 "[dict size $candidates] nets of the clk_core tree can take an SRAM clock pin."

# A net takes at most 8 loads, so the tree's nets are filled up to that
set block [ord::get_db_block]
set added [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set target [expr { $register_mean - [dict get $advances $pin_name] }]
  lassign [clocks::position $iterm] x y
  # A pin with no net of the right arrival nearby reaches further, because a
  # longer wire costs less than a level of the tree.
  foreach reach $reaches {
    set best ""
    set best_score 1e9
    dict for {net_name candidate} $candidates {
      lassign $candidate net time loads points
      set taken [expr { [dict exists $added $net_name] ? [dict get $added $net_name] : 0 }]
      if { $loads + $taken >= 8 } {
        continue
      }
      set distance 1e12
      foreach point $points {
        set distance [expr { min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) }]
      }
      if { $distance > $reach } {
        continue
      }
      set score [expr { abs($time - $target) + 0.0002 * [ord::dbu_to_microns $distance] }]
      if { $score < $best_score } {
        set best $net_name
        set best_score $score
      }
    }
    if { $best ne "" && abs([lindex [dict get $candidates $best] 1] - $target) <= 0.1 } {
      break
    }
  }
  if { $best eq "" } {
    utl::error FLW 903 "No net of the clock tree lies within reach of $inst_name/$pin_name."
  }
  $iterm connect [lindex [dict get $candidates $best] 0]
  dict incr added $best
  utl::info FLW 904 [format "%s/%s on %s, %.3f ns at its loads against a target of %.3f ns." \
    $inst_name $pin_name $best [lindex [dict get $candidates $best] 1] $target]
}
estimate_parasitics -placement

# Macro clock advance before repair
clocks::report_sram $::env(REPORTS_DIR)/4_sram_clocks_before_repair.rpt
set write_pins {}
foreach inst [plan::macros] {
  if { [string match acc_* [plan::role $inst]] } {
    lappend write_pins [get_pins [$inst getName]/B_DIN*]
  }
}
report_checks -path_delay min -scenes fast -to [concat {*}$write_pins] -format end -group_path_count 16 \
  >> $::env(REPORTS_DIR)/4_sram_clocks_before_repair.rpt

# Steps of a variant's own on the built tree, ahead of repair
if { [env_var_exists_and_non_empty TREE_STEPS_TCL] } {
  source $::env(TREE_STEPS_TCL)
}

# Timing repair
# Setup and hold at both corners. Hold repair adds delay only where setup has
# room, which keeps it off the accumulate loop where that loop is short of time.
repair_timing_helper

# Slew after hold repair
# Hold repair drives the SRAM data inputs from delay cells up to 200 um away,
# which left 0.9 ns of slew against the pins' 0.6 ns at the slow corner.
repair_design -slew_margin $::env(SLEW_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stem 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
