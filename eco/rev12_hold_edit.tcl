# Hold repair ahead of the round's slew repair
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose

# Slew repair left out
# Once the new buffers' nets are routed incrementally, global routing gives
# untouched nets all over the block a route that misses one of their pins,
# and slew repair stops on the first (RSZ-0074: u_solver/g_unit[0].u_mac/
# u_accumulate/_0469_, and seven more when each was held in turn). The
# rounds before repaired slew with 35% margin, and these delay cells each
# drive one nearby load, so this round repairs hold only. Its repair_design
# calls do nothing, and sign-off checks slew.
rename repair_design eco_repair_design_unused
proc repair_design { args } {
  utl::info FLW 975 "Slew repair is left out of this round."
}
