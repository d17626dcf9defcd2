# tgm functional mode, revision 1.2 on

# Clocks
create_clock -name clk_core -period 8.62 [get_ports clk_core]
create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# The flow reads this file again once the clock tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan is off in this mode, so the reset synchronizers drive the flip-flop
# resets and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Shift is off, so every scan flip-flop captures from D.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival picks up once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival clk_apb]

# Point port
set point_inputs [get_ports {pt_valid pt_last pt_data[*]}]
set_input_delay {*}$core_reference -max 3.45 $point_inputs
set_input_delay {*}$core_reference -min 0.0 $point_inputs
set_output_delay {*}$core_reference -max 3.45 [get_ports pt_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports pt_ready]

# Map port
set map_inputs [get_ports {map_req_valid map_req_addr[*] map_rsp_ready}]
set map_outputs [get_ports {map_req_ready map_rsp_valid map_rsp_data[*]}]
set_input_delay {*}$core_reference -max 4.3 $map_inputs
set_input_delay {*}$core_reference -min 0.0 $map_inputs
set_output_delay {*}$core_reference -max 4.3 $map_outputs
set_output_delay {*}$core_reference -min 0.0 $map_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_reference -max 9.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 9.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Scan ports
# Chain 7 holds the clk_apb flip-flops, chains 0 to 6 the clk_core ones.
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 3.45 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 3.45 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_reference -max 3.45 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max 3.45 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[7]}]

# Resets
set core_period [get_property [get_clocks clk_core] period]
set apb_period [get_property [get_clocks clk_apb] period]

# The interface description counts the clock edges at which each reset takes
# effect from the reset pin. An edge that comes at least 2 ns after the fall
# or the release takes it, and an edge ahead of it never does. The paths that
# decide those counts are bounded to that window here with the clock latency
# kept, so the bounds hold at the pins. Every other path from a reset pin is
# bounded to one period of its clock.
set reset_window 2.0
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]

# Releases
# The first stage of each reset synchronizer decides the edge.
set core_release [get_pins {u_core_reset_sync/stage1*/RESET_B}]
set apb_release [get_pins {u_regs/u_apb_reset_sync/stage1*/RESET_B}]
set_max_delay $reset_window -from [get_ports rst_core_n] -to $core_release
set_min_delay 0.0 -from [get_ports rst_core_n] -to $core_release
set_max_delay $reset_window -from [get_ports rst_apb_n] -to $apb_release
set_min_delay 0.0 -from [get_ports rst_apb_n] -to $apb_release
# The second stages take the first stage's value one edge later, so an early
# release there changes nothing and only the one-period bound applies.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins {u_core_reset_sync/stage2*/RESET_B}]
set_false_path -hold -from [get_ports rst_apb_n] -to [get_pins {u_regs/u_apb_reset_sync/stage2*/RESET_B}]

# Core reset fall to the register side
# The fall clears the second stage of the core reset synchronizer, whose
# output reaches the core-running synchronizer on the clk_apb side. The timer
# leaves clear arcs out by default, so they are turned on and disabled again
# on every other register, leaving only this path through a clear. The core
# flip-flop resets that it also reaches have no check on a fall.
set ::sta_preset_clear_arcs_enabled 1
set core_reset_stage [get_full_name [get_cells {u_core_reset_sync/stage2*}]]
set other_registers {}
foreach pin [all_registers -async_pins] {
  set register [get_cells -of_objects $pin]
  if {[get_name $pin] eq "RESET_B" && [get_full_name $register] ne $core_reset_stage} {
    lappend other_registers $register
  }
}
set_disable_timing -from RESET_B $other_registers
set core_reset_seen [get_pins {u_regs/u_core_running_sync/stage1*/D}]
set_max_delay $reset_window -from [get_ports rst_core_n] -through [get_pins {u_core_reset_sync/stage2*/Q}] -to $core_reset_seen
set_min_delay 0.0 -from [get_ports rst_core_n] -through [get_pins {u_core_reset_sync/stage2*/Q}] -to $core_reset_seen

# Crossings into clk_core
# Requests and acknowledges enter a two-stage tgm_sync. Only the D pins of the
# first stages are named, so that the scan path into them keeps its timing.
# One clk_core period bounds the added latency, and hold has no meaning
# between the unrelated clocks.
set sync_inputs [get_pins *_sync/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_apb] -to $sync_inputs

# The configuration holding register is loaded with the request and stays
# still until the acknowledge returns. The core copies it two synchronizer
# stages after the request, so one clk_core period leaves a period of margin.
set config_hold [get_cells u_regs/hold_*]
set_max_delay $core_period -ignore_clock_latency -from $config_hold -to [get_clocks clk_core]
set_false_path -hold -from $config_hold -to [get_clocks clk_core]

# Crossings into clk_apb
# The acknowledge, the status request and the core's reset state enter a
# two-stage tgm_sync, bounded to one clk_apb period.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# The status holding register works the same way. The status and interrupt
# registers take it only after the synchronized request.
set status_hold [get_cells u_regs/u_core/status_hold_*]
set_max_delay $apb_period -ignore_clock_latency -from $status_hold -to [get_clocks clk_apb]
set_false_path -hold -from $status_hold -to [get_clocks clk_apb]

# Design rules
set_max_transition 1.2 [current_design]
