Power of revision 1.2 on the sustained workload
===============================================

Revision 1.2 puts clock gates on the idle register groups of revision 1.1
and builds the clock tree again for them (block specification, Revision
1.2). This record follows the implementation from placement to the routed
engineering model and sets its power beside revision 1.1's. The workload
is the bench's ``test=workload`` (96,981 core cycles, three back-to-back
frames), as at sign-off. The target is at most 30.0 mW at the typical
corner.

Estimates before routing
------------------------

``make power-estimate`` simulates the workload on the gate-level netlist of a
placed or clock-tree database (Verilator, the kit's cells from Liberty, the
same bench), annotates every pin with its toggle rate and duty, and prices
it at the typical corner with the flow's fitted wire model in place of an
extraction. These are estimates. Before the tree the clocks stay ideal,
because a propagated clock would drive each gate's flip-flops from one cell
and give them a slew of nanoseconds. The tree's own buffers and wires are
then missing from the figure. The method was checked on revision 1.1's
routed engineering model (``em_rev11`` of sign-off run 5), where it gave
39.10 mW against the sign-off figure of 39.08 mW.

.. list-table::
   :header-rows: 1

   * - class, mW
     - revision 1.1, routed (estimate method)
     - revision 1.2, placed (ideal clocks)
     - revision 1.2, clock tree built
   * - sequential
     - 17.11
     - 9.02
     - 8.89
   * - combinational
     - 4.83
     - 4.44
     - 4.74
   * - clock tree (buffers, gates, clock nets)
     - 11.18
     - 0.36
     - 5.22
   * - macros
     - 5.98
     - 5.98
     - 5.98
   * - total
     - 39.10
     - 19.81
     - 24.84

The sequential class holds the flip-flops' clock-pin power, which the gates
cut from 17.1 to 8.9 mW. The tree falls from 11.2 to 5.2 mW, because the
gated subtrees toggle only when their gate opens and the leaves are driven
by ``sg13g2_buf_4`` instead of ``sg13g2_buf_8``. At 24.8 mW with the tree
built the design was routed.

Leaf buffer
-----------

The tree was built three times on one placement of revision 1.2 (``make
rev12-tree-trial TRIAL_LEAF=...``), with leaf clusters of eight sinks and
``sg13g2_buf_8``, ``sg13g2_buf_4`` or ``sg13g2_buf_2`` driving each. The
clock-pin slew is the worst at any register clock pin at either corner on
the placement estimate (``make rev12-margins``), where release 1.0's tree
read 0.233 ns against 0.094 ns in sign-off run 5's extraction at the typical
corner. The port skew is the widest standoff of a register on a point or map
port path from the mean register arrival at the slow corner, after the
post-tree repair (``4_cts_clocks.rpt``).

.. list-table::
   :header-rows: 1

   * - leaf buffer
     - power, mW
     - tree, mW
     - clock-pin slew, ns
     - port skew, ns
     - hold buffers
   * - ``sg13g2_buf_8``
     - 26.03
     - 6.43
     - 0.193
     - 0.292
     - 1,017 (2.82%)
   * - ``sg13g2_buf_4``
     - 24.88
     - 5.32
     - 0.205
     - 0.239
     - 1,193 (3.31%)
   * - ``sg13g2_buf_2``
     - 24.40
     - 4.92
     - 0.399
     - 0.164
     - 1,030 (2.88%)

``sg13g2_buf_4`` was chosen. It saves 1.15 mW against ``sg13g2_buf_8`` with
nearly the same clock-pin slew and less port skew, while ``sg13g2_buf_2``
saves only 0.48 mW more and doubles the slew, which at the 150 ps sign-off
bar at the typical corner leaves no room. A trial with ``-balance_levels``
was the same tree, since the tree builder no longer uses that option. The
leaf buffer is ``CTS_LEAF_BUFFER`` in ``eco/rev12_config.mk``.

The placement estimate of the clock-pin slew did not settle the sign-off
bar. The first routed engineering model (before the fix below, closed in
three rounds) passed every check but ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 167.74 ps (at most 150), u_window/window_inside[4]$_DFFE_PN0P_/CLK; 4 of 4668 pins over

The four flip-flops share the leaf ``clkbuf_leaf_4_clk_core_regs``, a
``sg13g2_buf_4`` on which the post-tree steps had hung the ``B_CLK`` pin of
``u_acc_b0_w1``. Every register clock pin over 120 ps sat on such a net or
on one with an ``A_CLK`` pin. The revision's own post-tree hook
(``eco/rev12_post_cts.tcl``) runs release 1.0's and then makes the driver of
every tree net with an SRAM clock pin ``sg13g2_buf_8``, which on this
placement resized three leaves.

Margins before routing
----------------------

The gates move the clock of the read words, which start the accumulate loop
and end the read path from the macros, and of the forwarding words, which
end a branch of the loop. ``make rev12-margins`` reports the worst slack of
those paths, of hold at the bank write data and of the gate enables, on the
flow's placed and clock-tree databases with the flow's wire estimate.
Release 1.0's databases at the same stages are those that revision 1.1 was
built from.

.. list-table::
   :header-rows: 1

   * - slack, ns
     - release 1.0, placed
     - revision 1.2, placed
     - release 1.0, tree
     - revision 1.2, tree
   * - accumulate loop, setup, slow
     - +2.991
     - +3.136
     - +1.912
     - +1.202
   * - read path from the macros, setup, slow
     - +1.040
     - +0.700
     - +1.348
     - +0.767
   * - bank write data, hold, fast
     - -0.104
     - -0.095
     - +0.101
     - +0.101
   * - gate enables, setup, slow
     - +8.348
     - +8.293
     - +7.718
     - +7.530

Hold at the bank write data and the gate enables keep revision 1.1's
margins. The loop and the read path keep positive slack but lose 0.7 and
0.6 ns against it after the tree. The read path loses 0.34 ns already at
placement. Its worst path runs from ``A_DOUT`` through a wire buffer to
``u_accum/read_word0``, which the placer now pulls toward its gate, since a
gated clock net of 64 sinks counts in the wire length while the ungated
clock net is left out. After the tree the gated words sit about 0.25 ns
later than the mean register arrival, which takes the same amount from the
loop, whose branches start at the read words and end at the forwarding
words. Both losses were accepted, because the loop and the read path keep
more than 0.7 ns at this stage, which the closure rounds on the sign-off
extraction spend only on hold and slew repair. On that extraction the loop
branch from ``select_newer`` to ``g_bank[1].newer_word1[31]`` bounds the
block at +0.23 ns: its capture clock, behind ``u_newer_gate``, arrives
0.48 ns before its launch clock.

Routed engineering model
------------------------

The routed figures below come from the development build of ``em_rev12``
at commit fc61839, closed in three rounds on the sign-off extraction and
run through ``signoff run signoff/tgm_rev12.toml`` (without ``--record``).
That database predates the SRAM clock drivers of the post-tree hook, which
resize three leaf buffers. Its sign-off power is 24.90 mW at the typical
corner, against 39.08 mW for revision 1.1 in sign-off run 5 and the target
of 30.0 mW. The goal check passed, and every check but ``clocks`` (above).
The database of sign-off run 6 is priced in the section Database of
sign-off run 6.

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   power_mw 24.89557101343063
   sequential_power_mw 8.921623099764242  clock_power_mw 5.142025998190667
   combinational_power_mw 4.843652715160034  macro_power_mw 5.988269200315699

``make power-analysis`` with ``POWER_ANALYSIS_STEPPING=em_rev12`` and that
build's sign-off folder gives the tables below, beside those of revision
1.1 (``runs/power_analysis.rst``, sign-off run 5). Its instance sum is
24.858 mW, 0.15% under the sign-off figure.

Power by unit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - revision 1.1, mW
     - revision 1.2, mW
     - change, mW
   * - u_intake
     - 1.415
     - 0.888
     - -0.527
   * - u_accum
     - 8.549
     - 7.139
     - -1.410
   * - u_window
     - 4.619
     - 2.466
     - -2.153
   * - u_solver
     - 10.233
     - 7.680
     - -2.553
   * - u_merge
     - 0.391
     - 0.082
     - -0.309
   * - u_mapport
     - 2.419
     - 1.104
     - -1.315
   * - u_regs
     - 0.353
     - 0.354
     - +0.001
   * - clock tree
     - 11.077
     - 5.142
     - -5.935
   * - decap, fill and antenna cells
     - 0.002
     - 0.002
     - +0.000
   * - total
     - 39.059
     - 24.858
     - -14.201

Power by class
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - cells, 1.1
     - mW, 1.1
     - cells, 1.2
     - mW, 1.2
   * - clock buffers and clock nets
     - 1139
     - 11.053
     - 1459
     - 5.022
   * - clock gates
     - 15
     - 0.024
     - 59
     - 0.120
   * - flip-flops
     - 4664
     - 17.112
     - 4668
     - 8.890
   * - flip-flops, clock pin
     - -
     - 14.543
     - -
     - 5.728
   * - flip-flops, data
     - -
     - 2.569
     - -
     - 3.162
   * - combinational logic
     - 23613
     - 3.385
     - 20516
     - 3.263
   * - repair buffers
     - 3724
     - 1.381
     - 3349
     - 1.273
   * - hold buffers
     - 702
     - 0.116
     - 1318
     - 0.303
   * - SRAM macros
     - 6
     - 5.984
     - 6
     - 5.984
   * - decap cells
     - 2998
     - 0.002
     - 2962
     - 0.002
   * - tie cells
     - 4318
     - 0.000
     - 4319
     - 0.000
   * - fill and antenna cells
     - 102851
     - 0.000
     - 102395
     - 0.000

Clock gating by unit
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - gated, 1.1
     - gated, 1.2
     - clock pins 1.1, mW
     - clock pins 1.2, mW
   * - u_intake
     - 256
     - 0
     - 148
     - 1.092
     - 0.513
   * - u_accum
     - 614
     - 0
     - 384
     - 2.515
     - 1.157
   * - u_window
     - 1490
     - 555
     - 1179
     - 3.810
     - 1.557
   * - u_solver
     - 1458
     - 603
     - 1322
     - 5.021
     - 2.006
   * - u_merge
     - 87
     - 0
     - 74
     - 0.359
     - 0.066
   * - u_mapport
     - 326
     - 0
     - 298
     - 1.473
     - 0.157
   * - u_regs
     - 433
     - 341
     - 341
     - 0.254
     - 0.253
   * - top
     - 4
     - 0
     - 0
     - 0.019
     - 0.019

The flip-flops' clock pins fall from 14.54 to 5.73 mW and the tree from
11.05 to 5.02 mW, 14.85 mW together, against a total saving of 14.20 mW
(39.06 to 24.86 mW). The data side of the flip-flops rises by 0.59 mW,
since the gated groups lost their hold multiplexers and the muxes' inputs
now reach the flip-flops' D pins, the hold buffers by 0.19 mW (1,318
against 702), and the 59 gates draw 0.12 mW. The plan (block specification,
Revision 1.2) put revision 1.2 between 26 and 31 mW, and the routed result
lies 1.1 mW below that. The plan priced the tree's saving from the leaf
buffer alone (1 to 2 mW), while the tree fell by 6.0 mW, because the gated
subtrees toggle only when their gate opens.

Power by phase
~~~~~~~~~~~~~~

``make power-phases`` on the same database:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - revision 1.1, mW
     - revision 1.2, mW
   * - intake
     - 17,999
     - 46.20
     - 32.42
   * - sweep
     - 76,368
     - 37.59
     - 23.14
   * - merge
     - 719
     - 47.35
     - 33.52
   * - idle
     - 1,895
     - 35.11
     - 20.06
   * - whole run
     - 96,981
     - 39.06
     - 24.86

Idle falls most (35.1 to 20.1 mW): the gated groups stop with the frame,
and what is left is the ungated tree, the free-running flip-flops and the
macros' clocks. By class in the whole run, the phase script gives
sequential 8.89, combinational 4.84, clock 5.14 and macros 5.98 mW.

Clock tree by level and master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the same ``make power-analysis`` run. Level 1 is driven by the port.
The leaves of ``clk_core`` are the ``sg13g2_buf_4`` rows, and the gates
(``sg13g2_slgcp_1``) sit at the level where the tree reaches them.

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - master
     - cells
     - power, mW
   * - clk_apb
     - 1
     - sg13g2_buf_8
     - 2
     - 0.011
   * - clk_apb
     - 2
     - sg13g2_buf_8
     - 3
     - 0.017
   * - clk_apb
     - 3
     - sg13g2_buf_8
     - 5
     - 0.016
   * - clk_apb
     - 3
     - sg13g2_slgcp_1
     - 2
     - 0.002
   * - clk_apb
     - 4
     - sg13g2_buf_8
     - 17
     - 0.004
   * - clk_apb
     - 4
     - sg13g2_slgcp_1
     - 6
     - 0.005
   * - clk_apb
     - 5
     - sg13g2_buf_8
     - 33
     - 0.006
   * - clk_apb
     - 5
     - sg13g2_inv_1
     - 7
     - 0.000
   * - clk_apb
     - 6
     - sg13g2_buf_8
     - 2
     - 0.021
   * - clk_apb
     - 6
     - sg13g2_inv_1
     - 12
     - 0.000
   * - clk_apb
     - 7
     - sg13g2_buf_8
     - 16
     - 0.088
   * - clk_apb
     - 8
     - sg13g2_inv_1
     - 14
     - 0.002
   * - clk_core
     - 1
     - sg13g2_buf_8
     - 2
     - 0.031
   * - clk_core
     - 2
     - sg13g2_buf_8
     - 3
     - 0.072
   * - clk_core
     - 3
     - sg13g2_buf_4
     - 4
     - 0.051
   * - clk_core
     - 3
     - sg13g2_buf_8
     - 3
     - 0.069
   * - clk_core
     - 3
     - sg13g2_inv_1
     - 1
     - 0.000
   * - clk_core
     - 4
     - sg13g2_buf_4
     - 3
     - 0.044
   * - clk_core
     - 4
     - sg13g2_buf_8
     - 12
     - 0.106
   * - clk_core
     - 4
     - sg13g2_slgcp_1
     - 5
     - 0.012
   * - clk_core
     - 5
     - sg13g2_buf_4
     - 2
     - 0.029
   * - clk_core
     - 5
     - sg13g2_buf_8
     - 26
     - 0.197
   * - clk_core
     - 5
     - sg13g2_slgcp_1
     - 5
     - 0.012
   * - clk_core
     - 6
     - sg13g2_buf_8
     - 78
     - 0.320
   * - clk_core
     - 6
     - sg13g2_inv_2
     - 1
     - 0.001
   * - clk_core
     - 6
     - sg13g2_slgcp_1
     - 11
     - 0.026
   * - clk_core
     - 7
     - sg13g2_buf_4
     - 51
     - 0.442
   * - clk_core
     - 7
     - sg13g2_buf_8
     - 170
     - 0.252
   * - clk_core
     - 7
     - sg13g2_inv_1
     - 7
     - 0.000
   * - clk_core
     - 7
     - sg13g2_slgcp_1
     - 11
     - 0.023
   * - clk_core
     - 8
     - sg13g2_buf_4
     - 155
     - 0.101
   * - clk_core
     - 8
     - sg13g2_buf_8
     - 197
     - 0.369
   * - clk_core
     - 8
     - sg13g2_inv_1
     - 22
     - 0.001
   * - clk_core
     - 8
     - sg13g2_inv_2
     - 3
     - 0.001
   * - clk_core
     - 8
     - sg13g2_inv_4
     - 6
     - 0.005
   * - clk_core
     - 8
     - sg13g2_slgcp_1
     - 8
     - 0.018
   * - clk_core
     - 9
     - sg13g2_buf_8
     - 111
     - 0.184
   * - clk_core
     - 9
     - sg13g2_inv_1
     - 43
     - 0.001
   * - clk_core
     - 9
     - sg13g2_inv_2
     - 4
     - 0.000
   * - clk_core
     - 9
     - sg13g2_inv_4
     - 11
     - 0.001
   * - clk_core
     - 9
     - sg13g2_slgcp_1
     - 7
     - 0.014
   * - clk_core
     - 10
     - sg13g2_buf_8
     - 68
     - 0.109
   * - clk_core
     - 10
     - sg13g2_inv_1
     - 15
     - 0.000
   * - clk_core
     - 10
     - sg13g2_slgcp_1
     - 4
     - 0.008
   * - clk_core
     - 11
     - sg13g2_buf_8
     - 40
     - 0.184
   * - clk_core
     - 11
     - sg13g2_inv_1
     - 29
     - 0.000
   * - clk_core
     - 12
     - sg13g2_buf_8
     - 32
     - 0.665
   * - clk_core
     - 12
     - sg13g2_inv_1
     - 20
     - 0.000
   * - clk_core
     - 13
     - sg13g2_buf_4
     - 142
     - 1.421
   * - clk_core
     - 13
     - sg13g2_inv_1
     - 11
     - 0.004
   * - clk_core
     - 13
     - sg13g2_inv_2
     - 3
     - 0.002
   * - clk_core
     - 14
     - sg13g2_buf_8
     - 17
     - 0.142
   * - clk_core
     - 14
     - sg13g2_inv_1
     - 9
     - 0.003
   * - clk_core
     - 14
     - sg13g2_inv_2
     - 9
     - 0.005
   * - clk_core
     - 14
     - sg13g2_inv_4
     - 38
     - 0.043

.. list-table::
   :header-rows: 1

   * - clock nets
     - nets
     - wire, pF
     - pins, pF
   * - tree
     - 1177
     - 21.77
     - 23.69
   * - gated
     - 59
     - 0.09
     - 0.51

Database of sign-off run 6
--------------------------

The first attempt at sign-off run 6 (``runs/signoff_run_6.rst``) built
``em_rev12`` from an empty build folder on a clean clone of commit 4ffc364,
with the SRAM clock drivers of the post-tree hook, and sign-off run 6 built
it again byte for byte (md5 38ac53e4...). Its sign-off runs (by hand with
``--record`` in the first attempt, ``--release`` in run 6) gave 24.900 mW
at the typical corner. ``make power-analysis`` with
``POWER_ANALYSIS_RESULTS`` and ``POWER_ANALYSIS_SIGNOFF`` on that database
gave an instance sum of 24.862 mW (-0.15%), on the first attempt's
sign-off run and again on run 6's. The tables above are those of the
development build; the units and classes of the two databases:

.. list-table::
   :header-rows: 1

   * - figure, mW
     - development build (fc61839)
     - run 6 (6d5bf5d; 4ffc364 the same)
   * - u_intake
     - 0.888
     - 0.888
   * - u_accum
     - 7.139
     - 7.129
   * - u_window
     - 2.466
     - 2.467
   * - u_solver
     - 7.680
     - 7.679
   * - u_merge
     - 0.082
     - 0.082
   * - u_mapport
     - 1.104
     - 1.105
   * - u_regs
     - 0.354
     - 0.354
   * - clock tree (instance sum)
     - 5.142
     - 5.157
   * - total (instance sum)
     - 24.858
     - 24.862
   * - sign-off: sequential
     - 8.922
     - 8.923
   * - sign-off: combinational
     - 4.844
     - 4.832
   * - sign-off: clock
     - 5.142
     - 5.157
   * - sign-off: macros
     - 5.988
     - 5.988
   * - sign-off: total
     - 24.896
     - 24.900

The three leaf buffers that the hook resized to ``sg13g2_buf_8`` raise the
tree by 0.015 mW. The flip-flops' clock pins take 5.728 mW, as in the
development build (5.73).

``make power-phases`` on run 6's database and sign-off extraction, beside
the development build's figures above:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - development build, mW
     - run 6, mW
   * - intake
     - 17,999
     - 32.42
     - 32.40
   * - sweep
     - 76,368
     - 23.14
     - 23.15
   * - merge
     - 719
     - 33.52
     - 33.51
   * - idle
     - 1,895
     - 20.06
     - 20.08
   * - whole run
     - 96,981
     - 24.86
     - 24.86

Estimates against the routed figure
-----------------------------------

.. list-table::
   :header-rows: 1

   * - class, mW
     - placed (ideal clocks)
     - clock tree built
     - routed, sign-off
   * - sequential
     - 9.02
     - 8.89
     - 8.92
   * - combinational
     - 4.44
     - 4.74
     - 4.84
   * - clock tree
     - 0.36
     - 5.22
     - 5.14
   * - macros
     - 5.98
     - 5.98
     - 5.99
   * - total
     - 19.81
     - 24.84
     - 24.90

The estimate after the tree came within 0.3% of the routed sign-off figure.
The placement estimate lacks the tree (about 5 mW) by construction and is
otherwise close.

Not measured
------------

* Glitch power, as for revision 1.1.
* The tables by clock gating and tree level rest on the development
  build before the SRAM clock driver fix. On the database of sign-off run
  6 the units, the sign-off classes and the phases were compared (above),
  not the gating and tree tables.
* The leaf buffer trials and the margins rest on the flow's wire estimate.
