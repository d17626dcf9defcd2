# Faulty load for the clock-slew check, 5 pF on the clk_core pin, which its driver cannot switch in 1.2 ns
set_load 5.0 [get_ports clk_core]
