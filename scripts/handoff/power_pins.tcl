# Supply pins of every instance of the routed block, one line each:
# instance master pin net ...
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set out [open $::env(HANDOFF_SUPPLIES) w]
foreach inst [$block getInsts] {
  set line [list [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    lappend line [[$iterm getMTerm] getName] [expr { $net eq "NULL" ? "-" : [$net getName] }]
  }
  puts $out $line
}
close $out
puts "power_pins: [llength [$block getInsts]] instances written to $::env(HANDOFF_SUPPLIES)"
