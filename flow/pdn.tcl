# Power grid of the tgm block
source [file join [file dirname [info script]] plan.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the
# chip. The straps stay under 5 um wide, so the kit's wide-metal spacing rules
# never apply to them. Metal5 straps sit in the upper half of a row, because
# pdngen drops the via stack of a rail that has a Metal5 strap less than
# about a micron above it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch 75.6 -spacing 36.6 -offset 1.9
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grids
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their full
# height, except in the band next to the pin edge (47 um on the two-port
# macros, 39 um on the map macros), where VDD! is the only supply. Each grid
# crosses the array with Metal5 pairs and puts one wide VDD strap inside that
# band. The band lies at the top of a mirrored macro, hence a grid for each
# orientation.
proc sram_grid { name master_name orient } {
  set master [[ord::get_db] findMaster $master_name]
  set height [ord::dbu_to_microns [$master getHeight]]
  set band [ord::dbu_to_microns [plan::supply_band $master]]
  if { $band == 0 } {
    utl::error FLW 821 "$master_name has no VDD! band next to its pin edge."
  }

  set band_strap 8.0
  set pair_width 4.0
  set pitch 40.0
  set spacing [expr { $pitch / 2 - $pair_width }]
  set band_offset [expr { ($band - $band_strap) / 2 }]
  set array_offset [expr { $band + 13.0 }]
  set pairs [expr { int(($height - 5.0 - $array_offset - $pair_width - $pitch / 2) / $pitch) + 1 }]
  set first GROUND
  if { $orient eq "MX" } {
    set band_offset [expr { $height - $band_offset - $band_strap }]
    set array_offset [expr { $height - $array_offset - ($pairs - 1) * $pitch - $pitch / 2 - $pair_width }]
    set first POWER
  }
  set band_offset [format %.2f $band_offset]
  set array_offset [format %.2f $array_offset]

  define_pdn_grid -name $name -macro -cells $master_name -orient $orient -grid_over_boundary \
    -halo $::env(MACRO_HALO)
  add_pdn_stripe -grid $name -layer Metal5 -width $band_strap -pitch $pitch -offset $band_offset \
    -number_of_straps 1 -nets VDD
  add_pdn_stripe -grid $name -layer Metal5 -width $pair_width -pitch $pitch -spacing $spacing \
    -offset $array_offset -starts_with $first -number_of_straps $pairs
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
}

sram_grid acc_pins_down $::env(SRAM_ACC_MASTER) R0
sram_grid acc_pins_up $::env(SRAM_ACC_MASTER) MX
sram_grid map_pins_up $::env(SRAM_MAP_MASTER) MX
