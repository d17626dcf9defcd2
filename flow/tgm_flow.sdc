# tgm constraints for the flow: functional mode with scan_en free

source $::env(TGM_FUNC_SDC)

# Scan enable
# Held at 0, its net is a constant to the repair steps, which then leave it
# driving every scan flip-flop unbuffered (160 ns of slew at the flip-flops,
# and thousands of antenna diodes after detailed routing). Left free, the net
# is buffered and the shift paths into SCD get hold repair. Sign-off holds it
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Scan enable is static in this mode. Timed against the clocks, it reaches
# clk_apb as if it were a crossing and setup repair chases 7 ns on every SCE
# pin. A plain bound keeps its pins constrained, and sign-off times it in the
# shift mode.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
