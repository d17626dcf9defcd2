Route trial 1
=============

This run took ``tgm`` at ``SOLVER_MACS`` = 1 from synthesis to a routed GDS
with the SRAM layouts merged, on 8 threads, and then through the timing and
layout groups of the sign-off command. It is the first run with a clock tree,
so it also fixed the outline from the measured cell area.

.. code-block:: text

   make cts grt route gds
   signoff run signoff/tgm.toml --only timing,layout

Outline
-------

Synthesis gave 30,009 cells. A first placement on a provisional outline
measured 561,358 um2 of standard cells, and the tree, hold repair and the
repairs at global route then added 5.4% (591,211 um2 on the routed database).
We set ``FLOORPLAN_CELL_AREA`` to 600,000 um2, the placed area and 7% for the
tree, repairs and the scan-enable tree that trial 2 adds. With the macros'
902,805 um2 at 54% and 1.6 to 1, the core is 2,110.08 by 1,319.22 um.

Clock tree
----------

The builder left alone picks ``sg13g2_buf_16`` for every level, which put
54,000 um2 into the tree. With ``CTS_BUF_LIST`` set to ``sg13g2_buf_8``, leaf
clusters of 8 within 60 um and a buffer every 200 um, the register tree is 9
to 10 buffers deep and about half that area.

The SRAM clock pins are taken off the clock net before the tree is built and
hung on a net of the register tree after it, chosen by its arrival at the
slow corner. The pre-CTS hook lists them and the post-CTS hook reconnects
them, so A_CLK and B_CLK of each accumulator macro land on different
branches.

.. list-table:: Clocks after global route (ns)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register insertion delay, mean
     - 2.100
     - 1.045
   * - register arrivals, least to greatest
     - 1.916 to 2.371
     - 0.936 to 1.252
   * - A_CLK and map clock advance
     - 0.367 to 0.414
     - 0.110 to 0.178
   * - B_CLK advance
     - -0.045 to -0.006
     - -0.076 to -0.024
   * - point and map port registers (156), worst from the mean
     - 0.080 (0.9%)
     - 0.058 (0.7%)

The sign-off command measured a mean latency of 1.77 ns, 0.30 ns of skew,
0.12 ns at the port registers and 74 ps of clock-pin slew at the typical
corner, and passed its ``clocks`` group.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilisation (cells and macros over the core)
     - 53.67%
   * - setup, slow, flow at global route / sign-off
     - +0.19 / +0.747 ns, TNS 0
   * - hold, flow / sign-off (worst corner)
     - +0.03 / -0.094 ns (slow), 5 to 6 endpoints
   * - global route overflow
     - 0 (16.8% of Metal1 to Metal5 used)
   * - router markers after detailed route
     - 0
   * - antenna, sign-off
     - 8 nets over 200 (worst 239.5)
   * - hold buffers
     - 213 cells, 3,478 um2, 0.59% of cell area
   * - run time
     - place 7 min, CTS 1.5 min, global route 71 min, detailed route 10 min, final and GDS 2 min

The bank channels carried 67% of their routing capacity on average and their
mouths 77%, with no tile over 100% (``runs/route_trial_1_congestion.png``).

Accumulate loop and read paths
------------------------------

Timed on the routed database with the sign-off extraction, at the slow
corner, the loop's worst endpoint is ``u_acc_b0_w1`` B_DIN[31] with 1.77 ns to
spare. Its path starts at the bypass select register, which reaches its 64
loads through four ``sg13g2_buf_1`` fanout buffers (1.8 ns), and it carries
two hold delay cells (1.35 ns), one at the adder output and one at the pin.
The read paths from A_DOUT keep 1.39 ns.

.. code-block:: text

   u_accum/u_acc_b0_w1/u_macro/B_DIN[31]   10.92    9.15    1.77 (MET)
   u_accum/read_word1[22]$_DFF_P_/D          9.78    8.39    1.39 (MET)
      0.64    8.35 ^ u_accum/hold13325/X (sg13g2_dlygate4sd3_1)
      0.71    9.15 v u_accum/u_acc_b0_w1/hold13326/X (sg13g2_dlygate4sd3_1)

Hold repair put 7 delay cells on the loop's high bits (B_DIN[31:24]). At the
fast corner three of those bits on ``u_acc_b1_w1`` still miss by 0.02 ns.

Failures and fixes
------------------

The sign-off run failed ``electrical``, ``slack`` and ``antenna``.

``scan_en`` is held at 0 by case analysis in the flow's SDC, so the repair
steps treated its net as a constant and left it driving all 4,678 scan
flip-flops unbuffered (176 ns of slew at the slow corner). The same net broke
the antenna rule after detailed routing, and the router's antenna repair
answered with 10,964 diodes and 15,404 markers, so that run was stopped and
detailed routing repeated without the post-route antenna repair. The flow now
reads its own SDC (``flow/tgm_flow.sdc``), the functional constraints with
``scan_en`` left free.

The builder gives the root of four small trees (``clk_apb`` and three gated
branches) 16 loads, twice the kit's fanout limit. The post-CTS hook now splits
such loads into groups of 8 behind a buffer each.

Hold missed by up to 0.094 ns at the slow corner on the map macro's A_DIN[7].
The extracted input slew (0.24 ns) raises the macro's hold to 0.88 ns, more
than the flow's wire estimate gave, so the flow's hold margin is raised from
0.03 to 0.10 ns.

B_CLK arrived 0.01 to 0.05 ns after the registers, because the hook judged a
net by its driver's arrival and the leaf wire added 0.13 ns. Hold repair then
landed on the loop. The hook now judges a net by the arrival at its loads, and
B_CLK is set 0.20 ns early, the most the loop budget allows.

The global-route stage took 71 minutes: 34 in the clock report hook, which
brought timing up to date before every arrival it read, and about 30 in
antenna repair. The hook now updates timing once for each batch.

Not checked
-----------

- DRC, LVS and the stricter antenna deck were not run.
- The hold and loop figures at the fast corner above come from our own
  timing session on the sign-off extraction, with one corner loaded.
- The SRAM timing is the kit's Liberty, so the macro paths are estimates.
