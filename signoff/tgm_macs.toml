# Terrain goodness map builder at two or three solver units, for the bench
# only: the copy in build/macs/UNITS takes SOLVER_MACS = UNITS as its default
include = ["signoff/tgm.limits.toml"]
name = "tgm-macs$units"
design = "build/macs/$units/design.json"

[vars]
units = "3"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
