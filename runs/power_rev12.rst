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
