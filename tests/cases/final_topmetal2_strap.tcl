# Faulty grid for the final check, with a 4 um VDD strap on TopMetal2 across the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
set middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set half_width [expr { 2 * [$block getDbUnitsPerMicron] }]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer TopMetal2] \
  [$core xMin] [expr { $middle - $half_width }] [$core xMax] [expr { $middle + $half_width }] STRIPE
