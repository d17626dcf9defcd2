# tgm scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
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
# Scan mode bypasses the reset synchronizers, so the reset pins drive the
# flip-flop resets directly.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free. Held at 1 it would leave its own buffer tree to the
# scan flip-flops and the clock gates untimed in every mode, so here it is
# timed like any other input under the 12 ns budget, and capture from D is
# timed at the shift clock as well.

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which
# at_mean_arrival picks up once the tree is built.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set apb_reference [at_mean_arrival clk_apb]

# Point and map ports
set core_inputs [get_ports {pt_valid pt_last pt_data[*] map_req_valid map_req_addr[*] map_rsp_ready}]
set core_outputs [get_ports {pt_ready map_req_ready map_rsp_valid map_rsp_data[*]}]
set_input_delay {*}$core_reference -max 12.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 12.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_reference -max 12.0 $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs
set_output_delay {*}$apb_reference -max 12.0 $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs

# Scan ports
# Chain 7 holds the clk_apb flip-flops, chains 0 to 6 the clk_core ones.
set core_scan_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_reference -max 12.0 $core_scan_inputs
set_input_delay {*}$core_reference -min 0.0 $core_scan_inputs
set_output_delay {*}$core_reference -max 12.0 $core_scan_outputs
set_output_delay {*}$core_reference -min 0.0 $core_scan_outputs
# The enable reaches the clk_apb flip-flops and gates too.
set_input_delay {*}$apb_reference -max 12.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_reference -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_reference -max 12.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_reference -max 12.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_reference -min 0.0 [get_ports {scan_out[7]}]

# Resets
set core_period [get_property [get_clocks clk_core] period]
set apb_period [get_property [get_clocks clk_apb] period]

# With the synchronizers bypassed, rst_core_n reaches every clk_core
# flip-flop reset and the core-running synchronizer. It stays asynchronous, so
# it is bounded to one clk_core period with no removal check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_apb_n likewise reaches every clk_apb flip-flop reset.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports rst_apb_n]
set_false_path -hold -from [get_ports rst_apb_n]

# Crossings into clk_core
# scan_en is free, so a capture takes the functional D paths and the crossings
# are timed at the shift clock. Releases 1.0 and 1.1 were signed off with the
# functional mode's exceptions kept on them, bounded to one shift period, so
# hold between the two clocks is not checked in this mode and a capture must
# pulse one of the two clocks only. Revision 1.2 times it.
set sync_inputs [get_pins *_sync/stage1*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_apb] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_apb] -to $sync_inputs

# Configuration holding register into the core's shadow and pending motion,
# which is held still while the core copies it.
set config_hold [get_cells u_regs/hold_*]
set_max_delay $core_period -ignore_clock_latency -from $config_hold -to [get_clocks clk_core]
set_false_path -hold -from $config_hold -to [get_clocks clk_core]

# Crossings into clk_apb
# Acknowledge, status request and the core's reset state into the
# synchronizers, as in the functional mode.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs

# Status holding register into the status and interrupt registers, which is
# held still while the register side copies it.
set status_hold [get_cells u_regs/u_core/status_hold_*]
set_max_delay $apb_period -ignore_clock_latency -from $status_hold -to [get_clocks clk_apb]
set_false_path -hold -from $status_hold -to [get_clocks clk_apb]

# Design rules
set_max_transition 1.2 [current_design]
