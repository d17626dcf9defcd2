# Tie cells shared along the SRAM buses
# repair_tie_fanout gives every tied macro pin a tie cell of its own, about
# 1,500 along the macros' pin edges. The tied pins of one bit of a macro lie
# within a few microns of each other, so one tie cell of each polarity serves
# them, up to the kit's fanout limit of 8.
source [file join [file dirname [info script]] plan.tcl]

set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set removed 0
foreach inst [plan::macros] {
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2 } {
      continue
    }
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if { $other ne $iterm && [$master getName] in $tie_masters } {
        set bit control
        regexp {\[([0-9]+)\]} [[$iterm getMTerm] getName] match bit
        dict lappend groups "[$master getName] $bit" $iterm
      }
    }
  }

  dict for {key members} $groups {
    for { set first 0 } { $first < [llength $members] } { incr first 8 } {
      set chunk [lrange $members $first [expr { $first + 7 }]]
      set shared [[lindex $chunk 0] getNet]
      foreach iterm [lrange $chunk 1 end] {
        set net [$iterm getNet]
        set tie ""
        foreach other [$net getITerms] {
          if { $other ne $iterm } {
            set tie [$other getInst]
          }
        }
        $iterm disconnect
        $iterm connect $shared
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
}
utl::info FLW 881 "Removed $removed tie cells by sharing them along the SRAM buses."
