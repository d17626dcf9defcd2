# A spare gate of a register cluster removed
set fault [$block findInst spare_regs_core_0_nor4_0]
$fault setDoNotTouch 0
odb::dbInst_destroy $fault
