# Block at one corner with the sign-off extraction and the functional constraints
# load_block CHECK CORNER FILES stops with CHECK FAIL when a Liberty view, the
# database, the SPEF, the SDC or one of FILES cannot be read. With
# ANALYSIS_SPEF set to "estimate", a placed or unrouted database takes the
# flow's wire estimate instead of an extraction.
proc load_block { check corner files } {
  set sram_corner [expr { $corner eq "fast_1p32V_m40C" ? "fast_1p32V_m55C" : $corner }]
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  set estimate [expr { $::env(ANALYSIS_SPEF) eq "estimate" }]
  set inputs [list $::env(ANALYSIS_ODB) $::env(ANALYSIS_SDC)]
  if { !$estimate } {
    lappend inputs $::env(ANALYSIS_SPEF)
  }
  foreach file [concat $libraries $inputs $files] {
    if { ![file readable $file] } {
      puts "$check FAIL: missing $file"
      exit 1
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(ANALYSIS_ODB)

  # Before the tree is built the clocks stay ideal, since a propagated clock
  # would drive every gate's flip-flops from one cell with a slew of
  # nanoseconds.
  set tree_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clkbuf_* [$inst getName]] } {
      incr tree_cells
    }
  }
  set ::clock_tree_built [expr { $tree_cells > 0 }]
  if { !$::clock_tree_built } {
    puts "clocks: no clock tree in $::env(ANALYSIS_ODB), so the clocks are ideal"
  }
  read_sdc $::env(ANALYSIS_SDC)
  if { $estimate } {
    # The flow's fitted wire model, at the typical corner's scale of 1
    set stream [open [file join [file dirname [info script]] .. .. flow set_rc.tcl]]
    set text [read $stream]
    close $stream
    set pattern {set_wire_rc -corner \$corner -KIND -resistance (\S+) -capacitance \[expr \{(\S+) }
    foreach kind {signal clock} {
      if { ![regexp [string map [list KIND $kind] $pattern] $text -> resistance capacitance] } {
        puts "$check FAIL: no $kind wire model in flow/set_rc.tcl"
        exit 1
      }
      set_wire_rc -$kind -resistance $resistance -capacitance $capacitance
      puts "parasitics: $kind wires at $resistance kohm and $capacitance pF per micron"
    }
    estimate_parasitics -placement
    puts "parasitics: the flow's placement estimate, not an extraction"
  } else {
    read_spef $::env(ANALYSIS_SPEF)
  }
}
