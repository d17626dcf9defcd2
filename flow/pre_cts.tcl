# SRAM clock pins off the tree
# The tree builder gives the macros a tree of their own, balanced only
# loosely against the registers. Their clock pins are taken off here and hung
# on the register tree after it is built, at the arrival each one needs.
source [file join [file dirname [info script]] plan.tcl]

set ::sram_clock_pins {}
foreach inst [plan::macros] {
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend ::sram_clock_pins [list [$inst getName] $name [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 901 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net for the tree."
