# Terrain goodness map builder, revision 1.2 of the flight stepping
include = ["signoff/tgm.limits.toml", "signoff/tgm_power.toml"]
name = "tgm-rev12-flight"
design = "build/rev12/design.json"
patience = 4

[vars]
results = "build/flow/results/ihp-sg13g2/tgm"
variant = "flight_rev12"

[files]
synth = "$results/rev12/1_2_yosys.v"
odb = "$results/$variant/6_final.odb"
gds = "$results/$variant/6_final.gds"

# The flight ECO of revision 1.2 starts from its signed-off engineering
# model. Every start cell keeps its place (the ECO adds cells and resizes in
# place), and ports, pins, outline and clock tree are held, the grid by its
# top layer and vias, which carry nothing else.
[frozen]
start = "$results/em_rev12/6_final.odb"
keep = ["logic", "clock_tree", "placement", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]

# Flight targets
# The 60 ps hold uncertainty and the 0.8 ns transition limit stand in the
# flight SDCs. The locked clock and slew entries bind first and cannot be
# tightened here, so eco/check_flight_sdc.tcl holds the SDCs to both.

# Power on the sustained workload at the typical corner
[[goal]]
figure = "power_mw"
max = 30.0

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tgm_rev12_flight_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tgm_rev12_flight_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous resets, each released through tgm_reset_sync in its own domain"

# Scan mode bypasses the reset synchronizers, and the tester holds both
# resets high through shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in scan mode the reset pins drive the flip-flop resets directly, past the synchronizers, and the tester holds both high through shift and capture, so they are static in this mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.u_core.config_ack", "u_regs.u_core.status_request", "u_regs.status_ack", "u_core_reset_sync.stage2"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core reset level for the register side, each through a two-stage tgm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*", "u_regs.u_core.status_hold_*"]
reason = "holding registers stay still while their request is up, and the receiving registers load only on the synchronized request"

# Netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and at most 16 bits wide, so the byte-address bits and the upper write-data half are ignored"

[[allow]]
what = "unread_input"
names = ["pt_data[0]", "pt_data[1]", "pt_data[2]", "pt_data[16]", "pt_data[17]", "pt_data[18]", "pt_data[32]"]
reason = "binning divides the offset x and y by 200 and z by 10, which the intake does as a shift by 3 (and by 1) followed by an exact division by 25 (and 5), so these low bits cannot change a cell or a height code"
