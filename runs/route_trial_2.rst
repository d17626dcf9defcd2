Route trial 2 and sign-off run 2
================================

This run repeated route trial 1 with the flow changes that sign-off run 1
called for: the flow's own SDC leaves ``scan_en`` free so that its net gets a
buffer tree, clock roots over the fanout limit of 8 are split, B_CLK is set
0.20 ns early with the arrival judged at the loads, and the hold margin is
0.10 ns. The RTL was the one before the frozen commit (the solver's tables
were then rewritten for Icarus and proven equal), and the scan stitcher was
the one before chains were made to end on reset-cleared flops.

.. code-block:: text

   make gds
   signoff run signoff/tgm.toml --record    (on a copy of the results)

The sign-off command passed 26 checks. ``slack`` and ``antenna`` failed only
because their pending rows no longer had anything under them, so the rows
were removed, and ``electrical`` stayed open.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 1 (route trial 1)
     - sign-off run 2 (route trial 2)
   * - setup slack, func, slow
     - +0.747 ns
     - +0.688 ns
   * - hold slack, worst corner
     - -0.094 ns (slow), 5 endpoints
     - +0.023 ns (fast)
   * - slew over the limit
     - 4,682 pins, worst 176.7 ns (scan_en)
     - 9 pins, worst 0.895 ns against 0.595 ns (SRAM data pin)
   * - fanout over 8
     - 4 clock roots at 16
     - none
   * - antenna violations
     - 8 nets
     - none
   * - utilisation, cell area
     - 53.67%, 591,211 um2
     - 54.02%, 600,864 um2
   * - clock latency, skew, port skew, clock-pin slew (typ)
     - 1.77, 0.30, 0.12 ns, 74 ps
     - 1.76, 0.66, 0.40 ns, 134 ps
   * - power, static IR drop
     - 40.3 mW, 0.046%
     - 40.6 mW, 0.045%
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0

Remaining miss
--------------

.. code-block:: text

   u_mapport/u_map_0/u_macro/A_DIN[13]     0.595200    0.894647   -0.299447 (VIOLATED)
   u_mapport/u_map_0/u_macro/A_DIN[15]     0.595200    0.755779   -0.160579 (VIOLATED)
   u_accum/u_acc_b1_w1/place14579/A        1.200000    1.283175   -0.083175 (VIOLATED)

The merge's write data goes to both map macros. Hold repair put an
``sg13g2_dlygate4sd3_1`` ahead of the split, so that weak delay cell drives
the pin of ``u_map_0`` and a buffer towards ``u_map_1`` over a long wire. The
0.595 ns limit is the largest slew in the SRAM's Liberty tables. The fix is
to keep hold cells after the split, next to each macro pin, or to buffer
their outputs, as an ECO step on the routed database. Three data nets miss
the 1.2 ns limit by up to 0.08 ns for the same reason.

Port skew grew to 0.40 ns, within the 3% or 500 ps that the clocks check
allows with macros, and the clocks check passed.

Not checked
-----------

- The own four-state check on this final netlist: its scan chains still end
  as in route trial 1.
- The stricter antenna deck of the tool traps.
