# Hold repair ahead of the round's slew repair
# The round repairs slew again after its hold repair, and on the 120 buffers
# of the shift-mode round that call stopped on a stale global route of an
# untouched net (RSZ-0074). Here the buffers go in first, their nets are
# routed globally at once, and the round's own hold repair finds nothing.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT) -verbose
global_route -end_incremental
global_route -start_incremental
