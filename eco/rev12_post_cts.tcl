# Tree of revision 1.2: release 1.0's post-tree steps, then full-size drivers
# for the SRAM clock pins
# The post-tree steps hang each SRAM clock pin on a tree net with room for
# a load. With sg13g2_buf_4 at the leaves, a leaf that took a macro clock
# pin left its flip-flops' clock pins at 168 ps at the typical corner on
# the sign-off extraction, against 150 ps. The drivers of those nets are
# made sg13g2_buf_8, as in release 1.0's tree, and the clock report is
# written again.
source [file join [file dirname [info script]] .. flow post_cts.tcl]

set block [ord::get_db_block]
set resized 0
foreach inst [plan::macros] {
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set driver [clocks::driver [$iterm getNet]]
    if { $driver eq "NULL" } {
      continue
    }
    set buffer [$driver getInst]
    if { [[$buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} } {
      $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      incr resized
    }
  }
}
utl::info FLW 906 "Resized $resized drivers of SRAM clock nets to sg13g2_buf_8."

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::report_stem 4_cts
source [file join [file dirname [info script]] .. flow clock_report.tcl]
