Power analysis of revision 1.1 on the sustained workload
=========================================================

This record breaks down the power of the engineering model of revision 1.1
(``em_rev11``) on the bench's sustained workload, and ranks what could be
recovered. It rests on the build of em_rev11 in sign-off run 5 (commit
113ff7a): its routed database, the sign-off extraction at the typical and
slow corners, and the pin activity of ``test=workload`` that the sign-off
run wrote (toggle rate and duty per pin, averaged over the whole run of
96,981 core cycles, three back-to-back frames). Nothing was changed in the
database. The scripts were written on the same database from sign-off run 4
(commit d77f51d), which run 5 rebuilt byte for byte, and ``make
power-analysis`` gave identical tables and lists on both.

The analysis is ``make power-analysis`` (``scripts/power_analysis.mk``). It
runs three steps into ``build/power-analysis/``:

* ``scripts/power_analysis/slack.tcl`` times the block at the slow corner,
  records the setup slack through every cell, and tries every cell with more
  than 0.5 ns of slack at its smallest drive.
* ``scripts/power_analysis/power.tcl`` reads the typical corner, the
  extraction and the activity as sign-off does, writes the power of every
  instance, the clock nets and their capacitance, prices the trial
  downsizing, and then holds every flip-flop pin but the clock still to get
  the clock pin's share.
* ``scripts/power_analysis/tables.py`` groups the instances by unit and
  class, traces every register to its clock gate and root, counts the SRAM
  accesses, and writes ``tables.rst``, ``register_groups.tsv`` and
  ``gating_estimate.tsv``.

The run took about a minute at four threads, on the build folder of
sign-off run 5::

    make power-analysis POWER_ANALYSIS_RESULTS=<run 5>/flow/results/ihp-sg13g2/tgm/em_rev11 \
      POWER_ANALYSIS_SIGNOFF=<run 5>/signoff/tgm-rev11

.. code-block:: text

   activity annotated on 123010 of 123654 pins
   Total                3.013883e-02 8.907158e-03 1.212022e-05 3.905811e-02 100.0%
   total 39.059 mW against sign-off 39.081 mW (-0.057%)
   slow corner worst setup slack 1.049 ns
   downsizing round 1: 120 cells put back
   downsizing 1711 cells: 3.905811e-02 W to 3.886753e-02 W

Reconciliation
--------------

The sum over all 144,030 instances comes to 39.059 mW, 0.022 mW (0.06%)
below the sign-off figure of 39.081 mW. With the kit's SRAM Liberty views
OpenSTA keeps no activity on the 384 macro data outputs, so the nets that
they drive (and the 258 flip-flop inputs on them) have none. The switching
power of those nets, from their capacitance and the toggle rates in the
activity file, is 0.004 mW. The rest of the gap is in internal power, most
likely that of the read data flip-flops' D pins. The tables script fails
where the sum is more than 1% from the sign-off total, and the power script
fails where more than 5% of the pins have no activity.

.. list-table::
   :header-rows: 1

   * - figure
     - this analysis, mW
     - sign-off, mW
   * - internal
     - 30.139
     - 30.157
   * - switching
     - 8.907
     - 8.912
   * - leakage
     - 0.012
     - 0.012
   * - total
     - 39.059
     - 39.081

Power by unit
-------------

Cells that the flow added outside the units (1,254 repair buffers, 450 hold
buffers, 66 other gates, the top-level flip-flops) are counted in the unit
that their loads belong to, found through the final netlist. The clock tree
row holds every clock buffer, dummy load and clock gate, and the clock nets
that they drive. The SRAM macros are in their units (5.156 mW in
``u_accum``, 0.827 mW in ``u_mapport``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - internal, mW
     - switching, mW
     - leakage, uW
     - total, mW
     - share
   * - u_intake
     - 2,602
     - 1.275
     - 0.140
     - 0.46
     - 1.415
     - 3.6%
   * - u_accum
     - 3,718
     - 8.158
     - 0.389
     - 2.12
     - 8.549
     - 21.9%
   * - u_window
     - 8,189
     - 4.284
     - 0.332
     - 1.77
     - 4.619
     - 11.8%
   * - u_solver
     - 17,830
     - 7.376
     - 2.854
     - 2.95
     - 10.233
     - 26.2%
   * - u_merge
     - 816
     - 0.379
     - 0.013
     - 0.15
     - 0.391
     - 1.0%
   * - u_mapport
     - 2,228
     - 2.347
     - 0.071
     - 1.27
     - 2.419
     - 6.2%
   * - u_regs
     - 1,644
     - 0.320
     - 0.032
     - 0.43
     - 0.353
     - 0.9%
   * - clock tree
     - 1,154
     - 6.000
     - 5.077
     - 0.71
     - 11.077
     - 28.4%
   * - decap, fill and antenna cells
     - 105,849
     - 0
     - 0
     - 2.26
     - 0.002
     - 0.0%
   * - total
     - 144,030
     - 30.139
     - 8.907
     - 12.12
     - 39.059
     - 100%

Power by class
--------------

A flip-flop's clock pin share is its internal power with every other pin
held at its duty and not toggling. The data share is the rest, with the
switching of the nets that the flip-flops drive.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal, mW
     - switching, mW
     - leakage, uW
     - total, mW
     - share
   * - clock buffers and clock nets
     - 1,139
     - 5.978
     - 5.074
     - 0.70
     - 11.053
     - 28.3%
   * - clock gates
     - 15
     - 0.021
     - 0.003
     - 0.01
     - 0.024
     - 0.1%
   * - flip-flops, clock pin
     - 4,664
     - 14.543
     -
     -
     - 14.543
     - 37.2%
   * - flip-flops, data
     -
     - 2.012
     - 0.554
     - 3.27
     - 2.569
     - 6.6%
   * - combinational logic
     - 23,613
     - 1.276
     - 2.106
     - 2.77
     - 3.385
     - 8.7%
   * - repair buffers
     - 3,724
     - 0.233
     - 1.147
     - 0.50
     - 1.381
     - 3.5%
   * - hold buffers
     - 702
     - 0.093
     - 0.023
     - 0.28
     - 0.116
     - 0.3%
   * - SRAM macros
     - 6
     - 5.982
     - 0
     - 2.07
     - 5.984
     - 15.3%
   * - decap cells
     - 2,998
     - 0
     - 0
     - 2.26
     - 0.002
     - 0.0%
   * - tie cells
     - 4,318
     - 0
     - 0
     - 0.25
     - 0.000
     - 0.0%

Clock distribution, counting the flip-flops' clock pins, is 25.6 mW, two
thirds of the block.

SRAM macros
-----------

Each access costs the energy that the macro's Liberty view gives its clock
pin in that state (typical corner): 36.01 pJ for a read and 42.32 pJ for a
write, on both ports of the two-port macro and on the map macro. An idle
edge costs 0.32 pJ on a read port and 0.54 pJ on a write port. The counts
are the enable duty times the cycle count, which holds because every macro
enable is driven from registers. The macro figures are estimates, since the
kit's views are the only source.

.. list-table::
   :header-rows: 1

   * - macro
     - read, mW
     - write, mW
     - idle clock, mW
     - other pins and leakage, mW
     - total, mW
   * - u_accum/u_acc_b0_w0
     - 0.659
     - 0.504
     - 0.088
     - 0.029
     - 1.280
   * - u_accum/u_acc_b0_w1
     - 0.659
     - 0.504
     - 0.088
     - 0.030
     - 1.281
   * - u_accum/u_acc_b1_w0
     - 0.667
     - 0.513
     - 0.087
     - 0.029
     - 1.297
   * - u_accum/u_acc_b1_w1
     - 0.667
     - 0.513
     - 0.087
     - 0.030
     - 1.298
   * - u_mapport/u_map_0
     - 0.164
     - 0.098
     - 0.040
     - 0.031
     - 0.332
   * - u_mapport/u_map_1
     - 0.245
     - 0.196
     - 0.039
     - 0.015
     - 0.495

The accesses over the whole workload are compared below with what the
function needs on the same scenario. For a bank that is one read and one
write per point binned into its columns, half of the 4,928 sweep reads of
each map, one clearing write per cell in each sweep and 512 clearing writes
after reset. For the map macros it is 1,024 writes per map, the planner's
1,024 reads of each map in this workload, and one prior read for each cell
of the second and third maps whose moved position lies in the grid. The
scenario moves the prior by (2, -1) before the second map and by (1, 1)
before the third (its two ``MOTION`` writes), so 30 x 31 = 930 and
31 x 31 = 961 cells have a prior, 1,891 in all.

.. list-table::
   :header-rows: 1

   * - macro
     - reads
     - reads needed
     - writes
     - writes needed
   * - u_acc_b0_w0, u_acc_b0_w1 (each)
     - 15,299
     - 15,306
     - 9,962
     - 9,962
   * - u_acc_b1_w0, u_acc_b1_w1 (each)
     - 15,475
     - 15,485
     - 10,141
     - 10,141
   * - u_map_0
     - 1,985
     - 1,985
     - 1,024
     - 1,024
   * - u_map_1
     - 2,978
     - 2,978
     - 2,048
     - 2,048
   * - both map macros
     - 4,963
     - 4,963
     - 3,072
     - 3,072

No macro is read or written more often than the function needs. The banks
take 7 and 10 fewer reads than points plus sweep reads, which fits the reads
that the accumulator suppresses when a cell is written in the same cycle.
The writes match exactly. Maps 1 and 3 were written into ``u_map_1`` and map
2 into ``u_map_0``, so ``u_map_1`` serves the planner's reads of maps 1 and
3 and the second merge's 930 prior reads, and ``u_map_0`` the planner's
reads of map 2 and the third merge's 961. The first merge has no prior map
and reads none. Both macros take exactly the reads that the function needs.
A merge reads a prior only where the moved position lies in the grid (Map
merge in the specification), and the 157 cells of the second and third
maps without one account for the difference from 1,024 prior reads a map.

Clock gating
------------

Every register is traced from its clock pin to a ``sg13g2_slgcp_1`` or to the
clock port. A gate's open rate is the pulse rate on its output per clock
cycle. For a free-running register the activity gives no enable, so the
table uses how often its most active bit changes per cycle. A register that
is loaded on a cycle changes a given bit about every other load, so this rate
is roughly half its load rate (``u_accum/read_word0`` changes on 7.9% of
cycles and is loaded after each read, 15.8% of cycles). A group counts as
idle when its most active bit changes on fewer than 10% of cycles. All 344
groups are listed in ``register_groups.tsv``.

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - flip-flops
     - gated
     - free-running
     - free-running and idle
     - clock pin power, mW
     - of it idle free-running, mW
   * - u_intake
     - 29
     - 256
     - 0
     - 256
     - 238
     - 1.092
     - 1.008
   * - u_accum
     - 42
     - 612
     - 0
     - 612
     - 247
     - 2.515
     - 1.028
   * - u_window
     - 92
     - 1,490
     - 555
     - 935
     - 717
     - 3.810
     - 2.845
   * - u_solver
     - 71
     - 1,458
     - 603
     - 855
     - 754
     - 5.021
     - 3.256
   * - u_merge
     - 13
     - 87
     - 0
     - 87
     - 87
     - 0.359
     - 0.359
   * - u_mapport
     - 27
     - 324
     - 0
     - 324
     - 324
     - 1.473
     - 1.473
   * - u_regs
     - 66
     - 433
     - 341
     - 92
     - 92
     - 0.254
     - 0.254
   * - top level
     - 4
     - 4
     - 0
     - 4
     - 4
     - 0.019
     - 0.019

The gates open as follows. The eleven register-side gates in ``u_regs`` open
for a few pulses in the whole run (three for ``u_working_gate`` and
``u_shadow_gate``, one a frame).

.. list-table::
   :header-rows: 1

   * - gate
     - flip-flops behind it
     - open per cycle
   * - u_solver/g_unit[0].u_mac/u_pipe_gate
     - 341
     - 0.793
   * - u_solver/g_unit[0].u_mac/u_operand_gate
     - 61
     - 0.793
   * - u_solver/u_input_gate
     - 201
     - 0.032
   * - u_window/u_column_clock_gate
     - 555
     - 0.034
   * - u_regs gates (eleven)
     - 341
     - under 0.001

In all, 236 free-running groups with 2,463 flip-flops are idle by this
measure, and their clock pins take 10.24 mW, 40% of the clock power. Of
them, 114 groups (1,782 flip-flops, 7.41 mW) have an enable in the RTL, as
the ``$_DFFE`` in their netlist names shows, and 122 groups (681 flip-flops,
2.83 mW) have none. The largest:

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
     - enable in RTL
     - most active bit, changes per cycle
     - clock pin power, mW
     - share of clock power
   * - u_mapport/macro_word
     - 128
     - no
     - 0.0065
     - 0.580
     - 2.3%
   * - u_mapport/response_store
     - 96
     - yes
     - 0.0045
     - 0.424
     - 1.7%
   * - u_intake/entry
     - 84
     - yes
     - 0.0485
     - 0.342
     - 1.3%
   * - u_solver/p_history, q_history, r_history
     - 200
     - yes
     - 0.0165
     - 0.880
     - 3.4%
   * - u_accum/read_word0, read_word1
     - 128
     - no
     - 0.0786
     - 0.510
     - 2.0%
   * - u_solver/tag_history
     - 58
     - yes
     - 0.0317
     - 0.230
     - 0.9%
   * - u_solver value_e, value_pn, value_qn, value_tilt, result_tilt, result_rough
     - 198
     - yes
     - 0.0165
     - 0.902
     - 3.5%

The four forwarding word registers of the accumulator (``g_bank.newer_*``,
``older_*``, 256 flip-flops, 1.05 mW) change on 13% of cycles and are not
counted as idle.

Clock tree
----------

Levels are counted from the port. The ``clk_core`` tree has one
``sg13g2_buf_16`` at the root and ``sg13g2_buf_8`` below it, as
``CTS_BUF_LIST`` sets, with 461 leaf buffers at level 12. The inverters are
mostly the tree builder's dummy loads (230 ``clkload`` cells, 0.296 mW).

.. list-table::
   :header-rows: 1

   * - clock
     - level
     - master
     - cells
     - power, mW
   * - clk_core
     - 1
     - sg13g2_buf_16
     - 1
     - 0.038
   * - clk_core
     - 2 to 8
     - sg13g2_buf_8
     - 66
     - 0.600
   * - clk_core
     - 9
     - sg13g2_buf_8
     - 106
     - 0.522
   * - clk_core
     - 10
     - sg13g2_buf_8
     - 86
     - 1.044
   * - clk_core
     - 11
     - sg13g2_buf_8
     - 105
     - 1.770
   * - clk_core
     - 12
     - sg13g2_buf_8
     - 461
     - 6.468
   * - clk_core
     - 13
     - sg13g2_buf_8
     - 39
     - 0.339
   * - clk_core
     - 10 to 14
     - sg13g2_inv_1, _2, _4
     - 163
     - 0.092
   * - clk_core
     - 5 to 11
     - sg13g2_slgcp_1
     - 7
     - 0.017
   * - clk_apb
     - 1 to 7
     - sg13g2_buf_8
     - 78
     - 0.178
   * - clk_apb
     - 5 to 8
     - sg13g2_inv_1
     - 34
     - 0.002
   * - clk_apb
     - 3 to 7
     - sg13g2_slgcp_1
     - 8
     - 0.007

The 926 clock nets carry 17.0 pF of wire and 23.4 pF of pins at the typical
corner (the gates' own output nets 0.03 pF and 0.13 pF). Weighting each
clock cell's power by the share of idle flip-flops below it (gated shut, or
free-running and idle as above), 7.55 mW of the tree's 11.08 mW (68%) drives
flip-flops that are idle for most of the frame (3,560 of 4,664).

Sizing
------

At the slow corner 1,831 cells above their smallest drive lie on paths with
more than 0.5 ns of setup slack, clock cells left out. Of them 556 are repair
buffers (``sg13g2_buf_2``, ``_4`` and ``_8``), and the others are:

.. list-table::
   :header-rows: 1

   * - master
     - cells
     - power, mW
   * - sg13g2_nand2_2
     - 717
     - 0.198
   * - sg13g2_sdfrbpq_2
     - 93
     - 0.463
   * - sg13g2_inv_2, _4, _8, _16
     - 154
     - 0.088
   * - sg13g2_nor2_2, nand2b_2, or2_2, a21oi_2, others
     - 311
     - 0.116

The trial put all 1,831 at the smallest drive on the routed wires, put back
the 120 whose own slack fell under 0.25 ns or whose nets missed a slew
limit, and kept 1,711. The slow-corner worst setup slack went from 1.049 ns
to 0.421 ns with no slew or capacitance violation, and the workload power
from 39.058 mW to 38.868 mW, a saving of 0.191 mW.

Of the flow's repair buffers, 2,948 lie on paths with more than 0.5 ns of
slack (2,628 ``place*``, 116 ``wire*``, 86 ``input*``, 70 ``output*``, 25
``fanout*``, 23 ``load_slew*``). They take 1.381 mW, of which 0.233 mW is
their own internal power and leakage. Removing one would move its output
net's switching to the cell in front, and most of them split fanout under
the kit's limit of 8, so their removal was not priced.

Power by phase of the frame
---------------------------

The sign-off activity is one average over the run, so the split was made
from a second simulation of ``test=workload`` on the final netlist,
``make power-phases`` (``scripts/power_analysis/phases.*``). The netlist runs
under the revision 1.1 bench with cell models written from the typical
Liberty functions and the kit's functional SRAM models, without delays, so
glitch power is left out. A counter in the simulation keeps the toggle count
and high time of every net on a cell pin for each phase apart. The phase of
each core cycle is taken from the ports:

* intake, from the first point of a frame to the point with ``pt_last``,
* sweep, from the next cycle until ``pt_ready`` rises again, with the merge
  taking solver results alongside,
* merge, from there until ``apb_irq`` rises for the finished map,
* idle, before the first point (power-on, grid clear, configuration) and
  after the last map is done (the planner's read of it).

The interrupt is seen a few cycles late through the APB clock domain. In the
first two merge windows the next frame's points are already flowing (478
points in all), and the planner reads each map during the intake that
follows it. ``phases.tcl`` matches 123,402 of the 123,654 pins of the
database to a simulated net (the rest are the dummy loads' unconnected
outputs and antenna diodes), annotates each phase in turn and runs
``report_power`` at the typical corner on the sign-off extraction. The bench
passed (``BENCH PASS``, 96,981 core cycles). The run took 5 min at four
threads on an idle machine, of which 4 min is the Verilator build, 50 s the
simulation and 30 s the power. On the build folder of sign-off run 5, with
the bench of that commit, it gave the same phase table as on run 4's::

    make power-phases POWER_ANALYSIS_RESULTS=<run 5>/flow/results/ihp-sg13g2/tgm/em_rev11 \
      POWER_ANALYSIS_SIGNOFF=<run 5>/signoff/tgm-rev11 POWER_PHASES_BENCH=<run 5>/rev11/src

.. code-block:: text

   PHASES cycles idle 1896 intake 17999 sweep 76368 merge 719
   simulated activity found for 123402 of 123654 pins
   intake: 17999 cycles, total 4.620404e-02 W (internal 3.929641e-02, switching 6.895546e-03, leakage 1.208406e-05)
   sweep: 76368 cycles, total 3.758536e-02 W (internal 2.810548e-02, switching 9.467749e-03, leakage 1.212600e-05)
   run: 96981 cycles, total 3.905810e-02 W (internal 3.013882e-02, switching 8.907156e-03, leakage 1.212022e-05)

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - share of the run
     - total, mW
     - internal, mW
     - switching, mW
     - leakage, mW
   * - intake
     - 17,999
     - 18.6%
     - 46.20
     - 39.30
     - 6.90
     - 0.012
   * - sweep
     - 76,368
     - 78.7%
     - 37.59
     - 28.11
     - 9.47
     - 0.012
   * - merge
     - 719
     - 0.7%
     - 47.35
     - 37.34
     - 10.00
     - 0.012
   * - idle
     - 1,895
     - 2.0%
     - 35.11
     - 30.10
     - 5.01
     - 0.012
   * - weighted by cycles
     - 96,981
     -
     - 39.21
     - 30.29
     - 8.91
     - 0.012
   * - whole run in one window
     - 96,981
     -
     - 39.06
     - 30.14
     - 8.91
     - 0.012

The intake windows of the three frames are 6,119, 5,920 and 5,960 cycles,
since the second and third frames start during the merge window before them.
Every sweep takes 25,456 cycles and every merge window 239 to 241. The idle cycles are 531 before the first point and
1,364 after the last map. The whole run in one window gives 39.058 mW, which
is 0.023 mW (0.06%) under the sign-off figure of 39.081 mW and within 1 uW
of the instance sum above on the sign-off activity. The phases weighted by
their cycles give 39.209 mW, 0.128 mW (0.33%) over the sign-off figure. The
switching power adds up exactly. The 0.151 mW between the weighted phases and
the single window is internal power, which OpenSTA takes from state
conditions on the duty of several pins at once, so it does not add linearly
over windows. Most of it is in ``u_window`` (0.086 mW), whose column clock
gate is open in the sweep only.

By unit the phases differ as follows (instances grouped by the first part of
their name, so the clock tree, repair buffers and top-level flip-flops are
all in the top level row):

.. list-table::
   :header-rows: 1

   * - unit
     - intake, mW
     - sweep, mW
     - merge, mW
     - idle, mW
   * - u_accum
     - 21.84
     - 5.31
     - 14.89
     - 8.43
   * - u_solver
     - 3.94
     - 11.84
     - 11.49
     - 4.09
   * - u_window
     - 4.35
     - 4.80
     - 4.44
     - 4.27
   * - u_intake
     - 2.49
     - 1.14
     - 2.04
     - 1.20
   * - u_mapport
     - 2.55
     - 2.23
     - 2.15
     - 6.27
   * - u_regs, u_merge, u_core_reset_sync
     - 0.84
     - 0.84
     - 0.84
     - 0.87
   * - top level
     - 10.20
     - 11.44
     - 11.50
     - 10.00

The intake is the most power-hungry of the long phases because the banks
take a read and a write on every point (u_accum at 21.8 mW against 5.3 mW in
the sweep). In the sweep the solver's multiply-accumulate pipeline takes
over. The merge windows carry both the solver's last results and the next
frame's first points. In idle the map macros are read for the planner. The
script was seen to fail on a pin map cut to its first 60,000 lines (``63655
of 123654 pins have no simulated net``) and on a sweep activity file cut to
20,000 lines (``sweep.activity has 19999 of 38427 nets``).

Recoveries
----------

Ranked by estimated saving. Figures marked as estimates come from the
activity of this run with the assumptions stated, not from a new
implementation.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - recovery
     - saving, mW
     - cost
   * - Clock gates on the 236 idle free-running groups, with the leaf nets
       behind them
     - 7 to 13 (estimate)
     - RTL change and a new implementation, since the clock tree structure
       is frozen for an ECO. The 114 groups with an RTL enable take
       ``tgm_clock_gate`` on it. The 122 without (``macro_word``,
       ``read_word*``) need a new enable, such as the read valid a cycle
       late. ``read_word*`` ends the accumulate loop, so a gate there moves
       that loop's clock arrival.
   * - Trial downsizing of 1,711 cells with more than 0.5 ns of slack
     - 0.19
     - ECO on the routed database. It resizes 4.5% of the cells. Hold and
       the fast corner were not timed after it.
   * - Macro clocks gated while the enable is low
     - 0.43 (estimate)
     - RTL change in the SRAM wrappers and a new implementation, and the
       clock advance at the macros must be built again.
   * - One read per cell in the sweep instead of 4,928 per map
     - about 1.0 (estimate)
     - Architecture change. The sweep reads take 1.27 mW of the banks' read
       power, but a store for four rows of cell moments (8 kbit) in
       flip-flops would cost more clock power than it saves. Not proposed.

The gating estimate takes each group's load rate as twice the change rate of
its most active bit, and assumes that its clock pins (10.24 mW) and its
share of the leaf nets that feed them (4.81 mW) then toggle only at that
rate, less one gate of 2.6 uW each. That gives 13.4 mW
(``gating_estimate.tsv``). A load rate of at least 25% for every group gives
10.7 mW, and 50% gives 6.9 mW. A smaller leaf clock buffer than
``sg13g2_buf_8`` for the clusters of eight (6.47 mW at level 12) is a flow
setting for a new implementation. It was not priced, because it needs the
tree built again and its clock pin slew and skew measured.

Checks of the analysis
----------------------

Two bad inputs were run on copies outside the project:

.. code-block:: text

   sign-off report with the power set to 45.0 mW:
   total 39.059 mW against sign-off 45.000 mW (-13.203%)
   POWER_ANALYSIS FAIL: the instance sum is -13.20% from the sign-off total, more than 1.0%

   activity file cut to its first 20,000 pins:
   activity annotated on 22013 of 123654 pins
   POWER_ANALYSIS FAIL: 101641 of 123654 pins have no workload activity

A missing activity file also stops the tables script.

Not measured
------------

* Glitch power. The activity comes from a run without cell delays.
* The SRAM figures rest on the kit's Liberty views only and are estimates.
* The enable of a free-running register. The change rate of its bits stands
  in for it, and the gating saving is an estimate.
* The downsizing trial was timed for setup at the slow corner only, on the
  sign-off extraction without rerouting. Hold, the fast corner and the clock
  pin slew were not checked after it.
* Removal of repair buffers and a smaller leaf clock buffer were not priced.
