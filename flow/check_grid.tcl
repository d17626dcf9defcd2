# Supply connections of the grid
source [file join [file dirname [info script]] plan.tcl]

# Every supply pin on a supply net
foreach inst [$plan::block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 861 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net."
    }
  }
}

# Each supply net is one grid with its pins. Standard cells are checked once
# they are placed, since tie cells still sit where the floorplan put them.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# The VDD! band of every SRAM is crossed by a VDD strap with vias down to
# Metal4. check_power_grid cannot see this, since the short VDD! shapes belong
# to the same pin as the full-height ones.
set vdd [$plan::block findNet VDD]
foreach inst [plan::macros] {
  set band [plan::supply_band [$inst getMaster]]
  set box [$inst getBBox]
  if { [$inst getOrient] eq "R0" } {
    set band_bottom [$box yMin]
    set band_top [expr { [$box yMin] + $band }]
  } else {
    set band_bottom [expr { [$box yMax] - $band }]
    set band_top [$box yMax]
  }
  set vias 0
  foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getBlockVia]
      if { $via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4" } {
        continue
      }
      if { [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax]
           && [$sbox yMin] >= $band_bottom && [$sbox yMax] <= $band_top } {
        incr vias
      }
    }
  }
  if { $vias == 0 } {
    utl::error FLW 862 "No VDD strap reaches the VDD! band of [$inst getName]."
  }
  utl::info FLW 863 "[$inst getName]: $vias VDD vias to Metal4 in its VDD! band."
}
