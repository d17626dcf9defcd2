# Forwarding words of the release 1.3 base balanced against the loop's
# launch registers on the built tree, and the margin of the repair after it
# The spare flip-flops and clock gates are left free. Hold repair stops
# with RSZ-3009 when every load that it would buffer is a dont_touch pin,
# and chain and scan-enable nets end on those pins.

# The tree builder balances a gated branch against the free ones only to
# about 0.3 ns here, and the forwarding words end the loop. Each gate's
# branch is delayed behind buffers at its output until the mean clock
# arrival at its words lies within 0.1 ns of that at the registers that
# launch the worst paths into them, at the slow corner.
set block [ord::get_db_block]
set corner slow
set tolerance 0.1
set step_limit 8
set buffers 0

proc balance_mean { pins corner } {
  set times {}
  foreach pin $pins {
    set time [clocks::arrival $pin $corner]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

set report [open $::env(REPORTS_DIR)/4_cts_forwarding.rpt w]
foreach bank {0 1} {
  foreach word {newer older} {
    set gate [$block findInst "u_accum/g_bank\\\[$bank\\\].u_${word}_gate/u_cell"]
    if { $gate eq "NULL" } {
      utl::error FLW 979 "No clock gate of the $word words of bank $bank."
    }
    set words {}
    set data {}
    foreach inst [$block getInsts] {
      if { [string match "u_accum/g_bank\\\[$bank\\\].${word}_word*" [string map {\\ {}} [$inst getName]]]
           && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" } {
        lappend words [clocks::sta_pin [$inst findITerm CLK]]
        lappend data [clocks::sta_pin [$inst findITerm D]]
      }
    }
    if { [llength $words] != 64 } {
      utl::error FLW 980 "Bank $bank has [llength $words] $word word clock pins, not 64."
    }

    clocks::refresh
    set launch {}
    foreach path [find_timing_paths -path_delay max -scenes $corner -to $data \
        -group_path_count 100 -endpoint_path_count 1] {
      set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
      if { $start ne "NULL" && ![string match "*.${word}_word*" [$start getName]] && [$start findITerm CLK] ne "NULL" } {
        lappend launch [clocks::sta_pin [$start findITerm CLK]]
      }
    }
    set launch [lsort -unique $launch]
    if { [llength $launch] == 0 } {
      utl::error FLW 981 "No register launches a path into the $word words of bank $bank."
    }

    for { set step 0 } { $step <= $step_limit } { incr step } {
      clocks::refresh
      set capture_mean [balance_mean $words $corner]
      set launch_mean [balance_mean $launch $corner]
      set gap [expr { $launch_mean - $capture_mean }]
      puts $report [format "bank %d %s words: step %d, words at %.3f ns, %d launch registers at %.3f ns, gap %+.3f ns" \
        $bank $word $step $capture_mean [llength $launch] $launch_mean $gap]
      if { $gap <= $tolerance || $step == $step_limit } {
        break
      }
      set gated [[$gate findITerm GCLK] getNet]
      set loads [lmap iterm [clocks::loads $gated] { clocks::sta_pin $iterm }]
      lassign [clocks::position [$gate findITerm GCLK]] x y
      insert_buffer -buffer_cell $::env(CTS_BUF_LIST) -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -load_pins $loads -buffer_name clkbalance_$buffers -net_name clknet_balance_$buffers
      foreach net [$block getNets] {
        if { [string match clknet_balance_$buffers* [$net getName]] } {
          $net setSigType CLOCK
        }
      }
      incr buffers
      estimate_parasitics -placement
    }
    if { $gap > $tolerance } {
      utl::warn FLW 982 [format "Bank %d %s words still %.3f ns early after %d buffers." $bank $word $gap $step_limit]
    }
  }
}
close $report
utl::info FLW 983 "Balanced the forwarding words behind $buffers buffers."

# Repair margin
# The tree's hold repair put 3.3 ns of delay cells on the loop into B_DIN,
# on segments that a lower bit's short path shares, and left the loop at
# +0.55 ns with B_DIN[29] holding by +0.41 ns. A setup margin of 0.6 ns keeps
# hold buffers off paths with less setup slack than that and brought the
# loop back to +1.20 ns on the tree trial, with hold at B_DIN unchanged.
set ::env(SETUP_SLACK_MARGIN) 0.6
