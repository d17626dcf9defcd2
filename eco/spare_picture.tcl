# Picture of a stepping with its spare clusters marked
read_db $::env(PICTURE_ODB)
source [file join [file dirname [info script]] .. flow plan.tcl]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name spare_* -highlight 0
set die [lmap value [list [$plan::die xMin] [$plan::die yMin] [$plan::die xMax] [$plan::die yMax]] {
  expr { $value / double($plan::dbu) }
}]
save_image -area $die -width 1000 $::env(PICTURE_PNG)
exit
