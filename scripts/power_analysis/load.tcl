# Routed block at one corner with the sign-off extraction and the functional constraints
# load_block CHECK CORNER FILES stops with CHECK FAIL when a Liberty view, the
# database, the SPEF, the SDC or one of FILES cannot be read.
proc load_block { check corner files } {
  set sram_corner [expr { $corner eq "fast_1p32V_m40C" ? "fast_1p32V_m55C" : $corner }]
  set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  foreach file [concat $libraries [list $::env(ANALYSIS_ODB) $::env(ANALYSIS_SPEF) $::env(ANALYSIS_SDC)] $files] {
    if { ![file readable $file] } {
      puts "$check FAIL: missing $file"
      exit 1
    }
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db $::env(ANALYSIS_ODB)
  read_spef $::env(ANALYSIS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(ANALYSIS_SDC)
}
