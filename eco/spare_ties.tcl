# Revision field tie cells held, or let go with ::tie_hold 0
# They are held while the flow gives every tied pin a tie cell of its own and
# drops dead logic, which would take the unused cell of each pair, and let go
# for the grid, because a dont_touch cell gets no supply connection.
if { ![info exists ::tie_hold] } {
  set ::tie_hold 1
}
set ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match *g_revision*u_tie* [$inst getName]] && [string match sg13g2_tie* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch $::tie_hold
    incr ties
  }
}
if { $ties != 16 } {
  utl::error FLW 976 "The revision field has $ties tie cells, not 16."
}
utl::info FLW 977 "Revision field tie cells: 16, dont_touch $::tie_hold."
