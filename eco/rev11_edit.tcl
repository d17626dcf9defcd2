# Revision 1.1 on the routed engineering model: configuration-taken interrupt
# and ID 0x5447_4D02, as gates and two scan flip-flops added to u_regs
#
# Sourced by eco_round.tcl once the fillers are out and incremental routing
# has begun. Every start cell keeps its place. The new cells are placed beside
# the logic that they join and legalised with every other cell locked, and
# the nets that they touch are left in ::eco::edited_nets for rerouting.

namespace eval eco {
  variable edited_nets {}
  variable added_cells {}
}

proc eco::inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 980 "Revision 1.1 ECO: no instance $name in the start database."
  }
  return $inst
}

proc eco::pin_net { inst_name pin } {
  set iterm [[eco::inst $inst_name] findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 981 "Revision 1.1 ECO: $inst_name/$pin is not connected."
  }
  return [$iterm getNet]
}

# The net behind an input port's buffer
proc eco::port_net { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 982 "Revision 1.1 ECO: no port $port."
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 || ![string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    utl::error FLW 983 "Revision 1.1 ECO: port $port does not drive one input buffer."
  }
  return [[[lindex $loads 0] getInst] findITerm X]
}

proc eco::net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
  }
  lappend eco::edited_nets $name
  return $net
}

# A new cell beside an anchor cell, with its pins on the nets given
proc eco::cell { master name anchor connections } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if { $inst eq "NULL" } {
    utl::error FLW 984 "Revision 1.1 ECO: cannot create $name ($master)."
  }
  lassign [[eco::inst $anchor] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin name} $connections {
    if { [string match "eco11_*" $name] } {
      set net [eco::net $name]
    } else {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 985 "Revision 1.1 ECO: no net $name."
      }
      lappend eco::edited_nets $name
    }
    eco::attach [$inst findITerm $pin] $net
  }
  lappend eco::added_cells $inst
  return $inst
}

# Nets that the clock tree and earlier rounds held are released for the
# connection and held again.
proc eco::attach { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# A pin of an existing cell moved to another net
proc eco::reconnect { inst_name pin net_name } {
  set iterm [[eco::inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    lappend eco::edited_nets [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  eco::attach $iterm [eco::net $net_name]
}

# The edit runs in a procedure of its own, so that its names stay out of the
# round's.
proc eco::apply_rev11 {} {
  # Start cells and nets
  set irq_status_flop {u_regs/irq_status$_DFF_PN0_}
  set irq_enable_flop {u_regs/irq_enable$_DFF_PN0_}
  set irq_flop {u_regs/apb_irq$_DFF_PN0_}
  set enable_gate {u_regs/u_irq_enable_gate/u_cell}
  set prdata0_flop {u_regs/apb_prdata\[0\]$_DFFE_PN0P_}
  set prdata1_flop {u_regs/apb_prdata\[1\]$_DFFE_PN0P_}
  set request_flop {u_regs/config_request$_DFF_PN0_}
  set ack_flop {u_regs/u_config_ack_sync/data_out$_DFF_PN0_}
  set running_flop {u_regs/u_core_running_sync/data_out$_DFF_PN0_}
  set unsent_flop {u_regs/config_unsent$_DFF_PN1_}
  set pready_flop {u_regs/apb_pready$_DFF_PN0_}

  foreach flop [list $irq_status_flop $irq_enable_flop $irq_flop $prdata0_flop $prdata1_flop \
      $request_flop $ack_flop $running_flop $unsent_flop $pready_flop] {
    if { [[[eco::inst $flop] getMaster] getName] ne "sg13g2_sdfrbpq_1" } {
      utl::error FLW 986 "Revision 1.1 ECO: $flop is not a scan flip-flop."
    }
  }
  if { [[eco::pin_net $irq_enable_flop SCD] getName] ne [[eco::pin_net $irq_status_flop Q] getName] } {
    utl::error FLW 987 "Revision 1.1 ECO: chain 7 no longer runs from irq_status to irq_enable."
  }

  # Input nets
  set paddr {}
  for {set bit 2} {$bit <= 11} {incr bit} {
    dict set paddr $bit [[eco::port_net "apb_paddr\[$bit\]"] getNet]
  }
  foreach port {apb_psel apb_penable apb_pwrite} {
    set port_net($port) [[[eco::port_net $port] getNet] getName]
  }
  set pwdata1 [[[eco::port_net "apb_pwdata\[1\]"] getNet] getName]
  foreach bit [dict keys $paddr] {
    set a($bit) [[dict get $paddr $bit] getName]
  }
  set reset [[eco::pin_net $irq_status_flop RESET_B] getName]
  set scan_enable [[eco::pin_net $irq_status_flop SCE] getName]
  set irq_status0 [[eco::pin_net $irq_status_flop Q] getName]
  set irq_enable0 [[eco::pin_net $irq_enable_flop Q] getName]
  set status_clock [[eco::pin_net $irq_status_flop CLK] getName]
  set enable_clock [[eco::pin_net $irq_enable_flop CLK] getName]
  set enable_write_gate [[eco::pin_net $enable_gate GATE] getName]
  set irq_next0 [[eco::pin_net $irq_flop D] getName]
  set prdata0_next [[eco::pin_net $prdata0_flop D] getName]
  set prdata1_next [[eco::pin_net $prdata1_flop D] getName]
  set request [[eco::pin_net $request_flop Q] getName]
  set ack_seen [[eco::pin_net $ack_flop Q] getName]
  set running [[eco::pin_net $running_flop Q] getName]
  # config_unsent resets to 1 on a flip-flop that resets to 0, so the
  # flip-flop holds its inverse, and its D pin the inverse of the next state.
  set sent [[eco::pin_net $unsent_flop Q] getName]
  set sent_next [[eco::pin_net $unsent_flop D] getName]
  set pready [[eco::pin_net $pready_flop Q] getName]

  # Address decode
  set at $irq_status_flop
  eco::cell sg13g2_nor4_1 eco11_addr_high_u1 $at [list A $a(11) B $a(10) C $a(9) D $a(8) Y eco11_addr_11_8_zero]
  eco::cell sg13g2_nor2_1 eco11_addr_high_u2 $at [list A $a(7) B $a(6) Y eco11_addr_7_6_zero]
  eco::cell sg13g2_and2_1 eco11_addr_high_u3 $at [list A eco11_addr_11_8_zero B eco11_addr_7_6_zero X eco11_addr_11_6_zero]
  eco::cell sg13g2_nor2_1 eco11_addr_low_u1 $at [list A $a(5) B $a(4) Y eco11_addr_5_4_zero]
  eco::cell sg13g2_and2_1 eco11_addr_low_u2 $at [list A eco11_addr_11_6_zero B eco11_addr_5_4_zero X eco11_addr_11_4_zero]
  eco::cell sg13g2_nor2_1 eco11_id_u1 $at [list A $a(3) B $a(2) Y eco11_addr_3_2_zero]
  eco::cell sg13g2_and2_1 eco11_id_u2 $at [list A eco11_addr_11_4_zero B eco11_addr_3_2_zero X eco11_select_id]
  eco::cell sg13g2_nor2b_1 eco11_irq_enable_u1 $at [list A $a(2) B_N $a(3) Y eco11_addr_3_only]
  eco::cell sg13g2_and2_1 eco11_irq_enable_u2 $at [list A eco11_addr_11_4_zero B eco11_addr_3_only X eco11_select_irq_enable]
  eco::cell sg13g2_and3_1 eco11_irq_status_u1 $at [list A eco11_addr_11_4_zero B $a(3) C $a(2) X eco11_select_irq_status]

  # Bus cycles
  eco::cell sg13g2_and3_1 eco11_access_u1 $at [list A $port_net(apb_psel) B $port_net(apb_penable) C $pready X eco11_access]
  eco::cell sg13g2_and2_1 eco11_write_u1 $at [list A eco11_access B $port_net(apb_pwrite) X eco11_write]
  eco::cell sg13g2_nand2_1 eco11_read_u1 $at [list A $port_net(apb_penable) B $pready Y eco11_not_access_phase]
  eco::cell sg13g2_nor2b_1 eco11_read_u2 $at [list A $port_net(apb_pwrite) B_N $port_net(apb_psel) Y eco11_select_read]
  eco::cell sg13g2_and2_1 eco11_read_u3 $at [list A eco11_select_read B eco11_not_access_phase X eco11_read_setup]

  # Threshold or MOTION write: word addresses 4 to 9
  eco::cell sg13g2_nor2b_1 eco11_config_u1 $at [list A $a(5) B_N $a(4) Y eco11_addr_01xx]
  eco::cell sg13g2_nor2_1 eco11_config_u2 $at [list A $a(4) B $a(3) Y eco11_addr_4_3_zero]
  eco::cell sg13g2_and2_1 eco11_config_u3 $at [list A $a(5) B eco11_addr_4_3_zero X eco11_addr_100x]
  eco::cell sg13g2_or2_1 eco11_config_u4 $at [list A eco11_addr_01xx B eco11_addr_100x X eco11_addr_config_low]
  eco::cell sg13g2_and3_1 eco11_config_u5 $at [list A eco11_write B eco11_addr_11_6_zero C eco11_addr_config_low X eco11_config_write]

  # IRQ_ENABLE[1]
  set at $irq_enable_flop
  eco::cell sg13g2_and2_1 eco11_enable_write_u1 $at [list A $enable_write_gate B $reset X eco11_write_irq_enable]
  eco::cell sg13g2_mux2_1 eco11_enable_next_u1 $at [list A0 eco11_irq_enable1 A1 $pwdata1 S eco11_write_irq_enable X eco11_irq_enable1_next]
  eco::cell sg13g2_sdfrbpq_1 {u_regs/irq_enable\[1\]$_DFF_PN0_} $at \
    [list CLK $enable_clock D $pwdata1 RESET_B $reset SCE $scan_enable SCD eco11_irq_status1 Q eco11_irq_enable1]

  # IRQ_STATUS[1]
  set at $irq_status_flop
  eco::cell sg13g2_and3_1 eco11_taken_u1 $at [list A $request B $ack_seen C $running X eco11_acknowledged]
  eco::cell sg13g2_and2_1 eco11_taken_u2 $at [list A $sent B $sent_next X eco11_nothing_unsent]
  eco::cell sg13g2_and2_1 eco11_taken_u3 $at [list A eco11_acknowledged B eco11_nothing_unsent X eco11_config_taken]
  eco::cell sg13g2_and3_1 eco11_clear_u1 $at [list A eco11_write B eco11_select_irq_status C $pwdata1 X eco11_clear_irq_status1]
  eco::cell sg13g2_nor2_1 eco11_clear_u2 $at [list A eco11_clear_irq_status1 B eco11_config_write Y eco11_no_clear]
  eco::cell sg13g2_a21o_1 eco11_status_next_u1 $at [list A1 eco11_irq_status1 A2 eco11_no_clear B1 eco11_config_taken X eco11_irq_status1_next]
  eco::cell sg13g2_sdfrbpq_1 {u_regs/irq_status\[1\]$_DFF_PN0_} $at \
    [list CLK $status_clock D eco11_irq_status1_next RESET_B $reset SCE $scan_enable SCD $irq_status0 Q eco11_irq_status1]

  # Scan chain 7: irq_status, irq_status[1], irq_enable[1], irq_enable
  eco::reconnect $irq_enable_flop SCD eco11_irq_enable1

  # apb_irq
  set at $irq_flop
  eco::cell sg13g2_and2_1 eco11_irq_u1 $at [list A eco11_irq_status1_next B eco11_irq_enable1_next X eco11_irq1_next]
  eco::cell sg13g2_or2_1 eco11_irq_u2 $at [list A $irq_next0 B eco11_irq1_next X eco11_irq_next]
  eco::reconnect $irq_flop D eco11_irq_next

  # Read data: ID bits [1:0] from 01 to 10, IRQ_ENABLE[1] and IRQ_STATUS[1]
  set at $prdata0_flop
  eco::cell sg13g2_nand2_1 eco11_prdata0_u1 $at [list A eco11_read_setup B eco11_select_id Y eco11_not_read_id]
  eco::cell sg13g2_and2_1 eco11_prdata0_u2 $at [list A $prdata0_next B eco11_not_read_id X eco11_prdata0_next]
  eco::reconnect $prdata0_flop D eco11_prdata0_next

  set at $prdata1_flop
  eco::cell sg13g2_a221oi_1 eco11_prdata1_u1 $at [list A1 eco11_select_irq_enable A2 eco11_irq_enable1 \
    B1 eco11_select_irq_status B2 eco11_irq_status1 C1 eco11_select_id Y eco11_no_read_bit1]
  eco::cell sg13g2_nor2b_1 eco11_prdata1_u2 $at [list A eco11_no_read_bit1 B_N eco11_read_setup Y eco11_read_bit1]
  eco::cell sg13g2_or2_1 eco11_prdata1_u3 $at [list A $prdata1_next B eco11_read_bit1 X eco11_prdata1_next]
  eco::reconnect $prdata1_flop D eco11_prdata1_next

  # Placement of the new cells alone
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { $inst ni $eco::added_cells && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set eco::edited_nets [lsort -unique $eco::edited_nets]
  utl::info FLW 988 "Revision 1.1 ECO: [llength $eco::added_cells] cells added, [llength $eco::edited_nets] nets edited."
  foreach inst $eco::added_cells {
    lassign [$inst getLocation] x y
    puts [format "ECO added %-40s %-18s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }

  # Scan description with chain 7's two new flip-flops after irq_status
  set chains_in [open $::env(ECO_SCAN_CHAINS)]
  set chains_out [open $::env(RESULTS_DIR)/scan_chains.txt w]
  set inserted 0
  while { [gets $chains_in line] >= 0 } {
    if { [regexp {^chain 7 (\S+) (\d+)$} $line -> clock count] } {
      set line "chain 7 $clock [expr { $count + 2 }]"
    }
    puts $chains_out $line
    if { [string trim $line] eq $irq_status_flop } {
      puts $chains_out "  u_regs/irq_status\\\[1\\\]\$_DFF_PN0_"
      puts $chains_out "  u_regs/irq_enable\\\[1\\\]\$_DFF_PN0_"
      incr inserted
    }
  }
  close $chains_in
  close $chains_out
  if { $inserted != 1 } {
    utl::error FLW 989 "Revision 1.1 ECO: $irq_status_flop found $inserted times in $::env(ECO_SCAN_CHAINS)."
  }
}

eco::apply_rev11
