# Flat netlist of one RTL copy, with the kit's gate and macro cells kept as cells
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
yosys read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
yosys read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

yosys read_slang --top $::env(EQUIV_TOP) {*}$::env(EQUIV_FILES)
yosys hierarchy -top $::env(EQUIV_TOP)
yosys proc

# Small register files become named flip-flops
yosys memory_collect
yosys memory_map
yosys opt_clean

yosys write_rtlil $::env(EQUIV_OUTPUT)
