# Rows and keep-outs around the macros
source [file join [file dirname [info script]] plan.tcl]

# Halo
# Rows are cut back from every macro edge, which keeps cells off the pin
# edges and out of the slivers left against the core edge.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
foreach inst [plan::macros] {
  set halo $plan::halo
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Bank channels
# The loop logic belongs in the channels, but each also carries about 700
# macro pins, so the global placer may fill it only partly. The blockage is
# soft, and repair and legalisation still use the channel.
foreach bank [dict keys $plan::channels] {
  lassign [dict get $plan::channels $bank] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $plan::block $x1 $y1 $x2 $y2]
  $blockage setSoft
  $blockage setMaxDensity $::env(CHANNEL_MAX_DENSITY)
}
