# Forwarding words of the release 1.3 base balanced on the sign-off
# extraction, as the edit of its first closure round
# The tree's own balance step reads the placement estimate, which put the
# newer words of bank 0 0.18 ns after their launch registers, while global
# routing put them 0.19 ns before (revision 1.2 signed off with 0.48 ns).
# The means of a gated branch and of its launch registers stand within
# 0.1 ns, but the worst pair does not, so each leaf of the words is taken on
# its own. Where the worst path into a leaf has less than 0.6 ns of setup
# slack at the slow corner and its launch clock arrives more than 0.1 ns
# after the leaf, a buffer goes in front of the leaf's words, and again while
# both hold. A new buffer's nets have no extraction yet, so each step is
# measured with its wires left out, and the final round's extraction gives
# the true skew.
source [file join [file dirname [info script]] .. flow plan.tcl]
source [file join [file dirname [info script]] .. flow clock_measure.tcl]

set block [ord::get_db_block]
set corner slow
set tolerance 0.1
set step_limit 8
set buffers 0

proc skew_mean { pins corner } {
  set times {}
  foreach pin $pins {
    set time [clocks::arrival $pin $corner]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { [llength $times] == 0 } {
    utl::error FLW 985 "No clock arrival at [llength $pins] pins."
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

set report [open $::env(REPORTS_DIR)/6_eco_${::skew_words}.rpt w]
set target 0.6

# Leaf nets of the forwarding words, or of the read words where the caller
# sets ::skew_words to read
if { ![info exists ::skew_words] } {
  set ::skew_words forwarding
}
set word_pattern [dict get {forwarding {^u_accum/g_bank\[[01]\]\.(newer|older)_word} read {^u_accum/read_word[01]}} $::skew_words]
set leaves [dict create]
foreach inst [$block getInsts] {
  if { [regexp $word_pattern [string map {\\ {}} [$inst getName]]]
       && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" } {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 987 "No $::skew_words word flip-flops found."
}

dict for {leaf flops} $leaves {
  set net [$block findNet $leaf]
  set clocks [lmap inst $flops { clocks::sta_pin [$inst findITerm CLK] }]
  set data [lmap inst $flops { clocks::sta_pin [$inst findITerm D] }]
  for { set step 0 } { $step <= $step_limit } { incr step } {
    clocks::refresh
    set path [lindex [find_timing_paths -path_delay max -scenes $corner -to $data -group_path_count 1] 0]
    if { $path eq "" } {
      break
    }
    set slack [get_property $path slack]
    set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
    set start_clock [expr { $start eq "NULL" ? "NULL" : [$start findITerm [expr { [[$start getMaster] isBlock] ? "A_CLK" : "CLK" }]] }]
    if { $start_clock eq "NULL" } {
      break
    }
    set launch [clocks::arrival [clocks::sta_pin $start_clock] $corner]
    set capture [skew_mean $clocks $corner]
    set gap [expr { $launch - $capture }]
    puts $report [format "%s: step %d, %d words, worst %+.3f ns from %s, capture early by %+.3f ns" \
      $leaf $step [llength $flops] $slack [$start getName] $gap]
    if { $slack >= $target || $gap <= $tolerance || $step == $step_limit } {
      break
    }

    # The leaf net is held with the other clock nets, and let go only for
    # the insertion. The new net and buffer are held like the tree's own.
    set x 0
    set y 0
    foreach inst $flops {
      lassign [$inst getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr { $x / [llength $flops] }]
    set y [expr { $y / [llength $flops] }]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -load_pins $clocks -buffer_name eco_balance_$buffers -net_name clknet_eco_balance_$buffers
    $net setDoNotTouch 1
    set net ""
    foreach candidate [$block getNets] {
      if { [string match clknet_eco_balance_$buffers* [$candidate getName]] } {
        $candidate setSigType CLOCK
        $candidate setDoNotTouch 1
        set net $candidate
      }
    }
    # A dont_touch cell gets no supply connection, so the grid takes the new
    # buffer first.
    global_connect
    foreach inst [$block getInsts] {
      if { [string match eco_balance_$buffers* [$inst getName]] } {
        $inst setDoNotTouch 1
      }
    }
    incr buffers
  }
}
close $report
utl::info FLW 989 "Balanced the $::skew_words words behind $buffers buffers on the extraction."
