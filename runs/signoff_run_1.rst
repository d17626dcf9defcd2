Sign-off run 1
==============

The first whole run of the sign-off command, on the routed database and GDS
of route trial 1 (``SOLVER_MACS`` = 1, outline 2,110.08 by 1,319.22 um), in
both modes at the slow, typical and fast corners.

.. code-block:: text

   signoff run signoff/tgm.toml --record

It took about 30 minutes, 24 of them in DRC. The verdict was SIGNOFF FAIL
with 25 checks passed and four failed.

.. code-block:: text

   FAIL  structure    fail unread_input: 25 unread inputs not listed under [[allow]]
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 4682 pins over; worst
                      u_solver/g_unit[0].u_mac/tree[210]$_DFF_P_/SCE 176.7 ns (at most 1.2)
                      fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_clk_apb_regs/X 16 (at most 8)
   FAIL  slack        fail hold/func/slow_1p08V_125C: -0.094299 ns, u_merge/new_data[7]$_DFFE_PN0P_/Q
                      to u_mapport/u_map_0/u_macro/A_DIN[7]; 5 of 9766 endpoints miss
   FAIL  antenna      fail nets: 8 nets break an antenna rule: new_data[16] on Metal3 at
                      u_mapport/u_map_0/u_macro/A_DIN[16] (ratio 239.49, at most 200.00)
   PASS  drc          3 of 3 items passed, 1452 s
   PASS  lvs          11 of 11 items passed, 502 s
   PASS  ir           note: static, VDD at the 196 points of power.sources

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typ / fast
     - +0.747 / +2.242 / +2.928 ns
   * - hold slack, func, slow / typ / fast
     - -0.094 / -0.055 / -0.043 ns
   * - setup slack, shift, slow
     - +23.68 ns
   * - clock latency, skew, port skew, clock-pin slew (typ)
     - 1.77 ns, 0.30 ns, 0.12 ns, 74 ps
   * - utilisation
     - 53.67%
   * - standard-cell area
     - 591,211 um2 (36,996 placed cells)
   * - power on the workload (typ)
     - 40.3 mW, 12.4 mW of it in the clock
   * - static IR drop
     - 0.046% (0.55 mV)
   * - DRC, LVS, router markers
     - 0, clean, 0
   * - line and branch coverage
     - 99.3%, 98.6%
   * - mutants caught, all and control
     - 93.3%, 100%
   * - intake points per cycle, sweep cycles ratio
     - 1.0, 1.046 (goal at most 1.06)

Findings
--------

The unread inputs are the APB byte-address bits, the upper half of the
write data, and the low bits of x, y and z that binning shifts away. They are
now listed under ``[[allow]]`` with that reason, and the check passes on the
same netlist.

The electrical, slack and antenna misses come from the flow, and route
trial 1 gives their causes and the changes made. They stand in
``signoff/pending`` until a routed database shows them fixed.

The IR-drop figure rests on feed points that assume chip TopMetal2 straps
every 200 um per net across all of the block's TopMetal1 straps. It will
grow when the chip's real grid is known. The SRAM timing and power come
from the kit's Liberty and are estimates.

Two mutants survive, and no input reaches either: bit 40 of the solver's
residual and a constant bit of the tilt's saturation value. The residual
stays under 2^33 and the tilt under 2^29 for every point set, as the
reference model's width study found, so neither difference can reach a
port.

Not checked here: the stricter antenna deck of the tool traps, and the
project's own four-state check on the final netlist (see ``signoff/pending``).
