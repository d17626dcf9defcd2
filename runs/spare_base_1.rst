Release 1.3 base, first implementation
======================================

The release 1.3 base (``em_rev12_spare``) is revision 1.2 with the tie-cell
revision field and 41 spare clusters, built from synthesis in the flow
variant ``rev12_spare`` and closed in three rounds on the sign-off
extraction, as ``em_rev12`` was. This record covers the development build
(``build/`` linked to ``/var/cache/tgm-dev/build``, eight threads) from
commit 8f7fd01 to d492db7. Every figure below names the database that gave
it. Figures on the flow's wire estimate (placement, tree) are estimates.

.. image:: spare_base_clusters.png

The routed flow result with its spare cells in green (``make
spare-picture``): two ``clk_apb`` and two ``clk_core`` clusters at the west
edge beside ``u_regs`` and ``u_regs.u_core``, 35 clusters on the 175 um
bins of logic, and a small cluster at the mouth of each bank channel.

Spare cells
-----------

``make spare-check`` on the routed flow result against the placed base:

.. code-block:: text

   spare: 966 cells in 41 clusters
   spare: sg13g2_nand2_1 80, sg13g2_nor2_1 80, sg13g2_inv_1 82
   spare: sg13g2_a21oi_1 41, sg13g2_o21ai_1 39, sg13g2_a22oi_1 39, sg13g2_mux2_1 39, sg13g2_xor2_1 39
   spare: sg13g2_nand4_1 43, sg13g2_nor4_1 43, sg13g2_buf_2 41, sg13g2_dlygate4sd3_1 41
   spare: sg13g2_sdfrbp_1 78, sg13g2_slgcp_1 39, sg13g2_tielo 203, sg13g2_tiehi 39
   SPARE PASS: 966 spare cells as placed, 0 resized

The spares are 966 of the routed flow result's 37,148 cells (2.6%) and take
14,346 um2 (2.4% of the standard-cell area after the tree). The trial
mapping of the revision 1.3 cone onto the placed base (``make
rev13-trial-map``) needed 35 combinational spares and five flip-flops. Each
gate found a spare within 98 um of its loads' centroid and each flip-flop
one within 74 um, so the mix was kept.

Placement
---------

The hook stopped three times before the base placed, each on a fault of its
own, fixed before the next run: a timer left without clocks after a forced
network update, spare gates whose tied enable turned their clock arc off
(the flow's endpoint check then found 78 chain inputs untimed), and tie
nets named like their cells, which Verilator refuses in a netlist. The tie
nets' fault showed only in ``make power-estimate``, because the flow's
stage keys did not hold the variant's hook files (fixed in 8edd4bc).

.. list-table:: Placed database against revision 1.2's, flow's wire estimate
   :header-rows: 1

   * - figure
     - revision 1.2
     - base
   * - design area with macros, utilization
     - 1,442,695 um2, 52%
     - 1,457,794 um2, 52%
   * - accumulate loop, setup, slow
     - +3.136 ns
     - +3.177 ns
   * - read path from the macros, setup, slow
     - +0.700 ns
     - +0.701 ns
   * - bank write data, hold, fast
     - -0.095 ns
     - -0.087 ns
   * - gate enables, setup, slow
     - +8.293 ns
     - +8.391 ns
   * - power estimate, ideal clocks
     - 19.81 mW
     - 19.86 mW

Clock tree
----------

The tree stage stopped first on a held spare gate (ODB-0370, the tree
builder disconnects a sink's clock pin) and then on a held spare flip-flop
in hold repair (RSZ-3009, the only load of a chain net was ``dont_touch``).
The flip-flops and gates are left free since.

The forwarding-word balance step found every group later than its launch
registers on the placement estimate, so it inserted nothing:

.. code-block:: text

   bank 0 newer words: step 0, words at 2.711 ns, 2 launch registers at 2.530 ns, gap -0.181 ns
   bank 0 older words: step 0, words at 2.721 ns, 64 launch registers at 2.711 ns, gap -0.010 ns
   bank 1 newer words: step 0, words at 2.574 ns, 4 launch registers at 2.528 ns, gap -0.046 ns
   bank 1 older words: step 0, words at 2.741 ns, 64 launch registers at 2.574 ns, gap -0.167 ns

The first tree left the loop at +0.548 ns against revision 1.2's +1.202 ns.
Its worst path runs from ``select_newer[1]`` to ``u_acc_b1_w1`` ``B_DIN[29]``
through five ``sg13g2_dlygate4sd3_1`` hold cells (3.3 ns), which hold repair
put on segments that a lower bit's short path shares. After repair
``B_DIN[29]`` held by +0.41 ns, and the three first cells sat on paths to
``B_DIN[16]`` with +0.87, +0.53 and +0.18 ns of hold slack. A tree trial from
the same placement with a setup margin of 0.6 ns for the repair
(``rev12_spare_trial_margin``) kept the hold buffers off paths with less
setup slack than that. The base's tree steps now set that margin
(e12fa0e).

.. list-table:: After the tree, flow's wire estimate (``make rev12-margins``)
   :header-rows: 1

   * - figure
     - revision 1.2
     - base, first tree
     - base, 0.6 ns repair margin
   * - accumulate loop, setup, slow
     - +1.202 ns
     - +0.548 ns
     - +1.195 ns
   * - read path from the macros, setup, slow
     - +0.767 ns
     - +0.632 ns
     - +0.632 ns
   * - bank write data, hold, fast
     - +0.101 ns
     - +0.133 ns
     - +0.133 ns
   * - gate enables, setup, slow
     - +7.530 ns
     - +7.607 ns
     - +7.607 ns
   * - hold buffers
     - 996 (2.78%)
     - 1,189 (3.20%)
     - 1,190 (3.21%)
   * - power estimate
     - 24.84 mW
     - 25.86 mW
     - not run

The first tree's power estimate puts 6.18 mW in the tree against revision
1.2's 5.22 mW. The spare gates' own clock pins account for about 0.1 mW of
that (specification, Spare cells). The rest comes with the tree's 39 extra
sinks spread over the logic.

Routing
-------

The second tree was routed. Global routing read -0.02 ns (revision 1.2:
-0.06 ns) and detailed routing ended with no violation. A probe of the
worst global-route path showed the placement estimate's error on the gated
branches:

.. code-block:: text

   4_cts.odb, placement estimate:  newer_word1[31] CLK 2.713 ns, select_older[0] CLK 2.532 ns
   5_1_grt.odb, global routes:     newer_word1[31] CLK 2.217 ns, select_older[0] CLK 2.410 ns

So the tree's balance step measured the wrong sign. The base's first
closure round therefore balances the forwarding words' leaves again on the
sign-off extraction (``eco/spare_skew_edit.tcl``, d492db7), one leaf at a
time, since the group means stand within 0.1 ns while the worst pair does
not.

Closure rounds
--------------

.. code-block:: text

   ECO start    setup slow +0.245, setup fast +3.062, hold slow +0.158, hold fast +0.039, fanout misses 2
   [INFO FLW-0989] Balanced the forwarding words behind 8 buffers on the extraction.
   ECO repaired setup slow +0.179, setup fast +3.062, hold slow +0.158, hold fast +0.053, fanout misses 0
   ECO cells: 37148 at the start, added 54, resized 12, moved 0, removed 0, 66 changed (0.18 %)

At the start of the first round the worst path is the read path from
``u_acc_b0_w0`` ``A_DOUT`` to ``read_word0[6]`` (+0.25 ns), not a forwarding
word. The edit moved five forwarding-word leaves from +0.45 to +0.55 ns to
+0.53 to +0.68 ns (figures without the new buffers' wires).

Each round's slew repair then put a wire buffer on an ``A_DOUT`` net, and the
read path fell to +0.041 ns after the first round and -0.024 ns after the
second, on their own extractions:

.. code-block:: text

   Startpoint: u_accum/u_acc_b0_w0/u_macro      Endpoint: u_accum/read_word0[7]$_DFF_P_
     2.13    2.13   clock network delay (propagated)        u_macro/A_CLK
     6.99    9.12 ^ u_accum/u_acc_b0_w0/u_macro/A_DOUT[7]
     0.27    9.39 ^ wire16159/X (sg13g2_buf_1)
     0.32    9.72 ^ wire14422/X (sg13g2_buf_4)
     1.70   10.32   clock network delay (propagated)        read_word0[7]/CLK
                   -0.02   slack (VIOLATED)

The read words sit behind their own gate, and their clock arrives 0.43 ns
before the macro's ``A_CLK``, where the tree meant ``A_CLK`` to lead the
registers by 0.40 ns. This is the placement estimate's error on gated
branches again. The third round, in place of a repair-only round, balances
the read words' leaves in the same way (``eco/spare_read_edit.tcl``,
efebea8), with ``A_CLK`` as the launch clock:

.. code-block:: text

   ECO start    setup slow -0.024, setup fast +3.059, hold slow +0.160, hold fast +0.053, slew misses 1
   [INFO FLW-0989] Balanced the read words behind 9 buffers on the extraction.
   ECO cells: 37224 at the start, added 11, resized 0, moved 0, removed 0, 11 changed (0.03 %)
   ECO final    setup slow +0.154, setup fast +3.060, hold slow +0.159, hold fast +0.050, slew misses 0

The worst read-word leaf, ``clknet_4_15`` of bank 0, took two buffers and
stopped at +0.150 ns with its capture 0.055 ns early, inside the 0.1 ns
tolerance. Its ``A_DOUT`` wire, not the skew, limits it.

.. list-table:: Closure rounds, on each round's own extraction
   :header-rows: 1

   * - round
     - edit
     - setup, slow
     - hold, fast
     - cells added
   * - start (routed flow result)
     - 
     - +0.245 ns
     - +0.039 ns
     - 
   * - 1
     - forwarding-word leaves, 8 buffers
     - +0.041 ns
     - +0.038 ns
     - 54 (12 resized)
   * - 2
     - none
     - -0.024 ns
     - +0.053 ns
     - 22
   * - 3
     - read-word leaves, 9 buffers
     - +0.154 ns
     - +0.050 ns
     - 11

Sign-off by hand
----------------

``signoff run signoff/tgm_rev12_spare.toml`` (no flags) on the closed base,
with the setup goal listed in ``signoff/pending``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  antenna      1 of 1 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 142 s
   FAIL  grid         6 of 7 items passed, 150 s
   PASS  crossings    8 of 8 items passed, 154 s
   PASS  bench        16 of 16 items passed, 186 s
   PASS  parasitics   3 of 3 items passed, 227 s
   PASS  electrical   19 of 19 items passed, 229 s
   PASS  slack        39 of 39 items passed, 236 s
   PASS  corners      12 of 12 items passed, 236 s
   PASS  macros       11 of 11 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  constrained  19 of 19 items passed, 392 s
   PASS  clocks       16 of 16 items passed, 392 s
   PASS  exceptions   3 of 3 items passed, 393 s
   PASS  sdc          23 of 23 items passed, 394 s
   PASS  power        4 of 4 items passed, 641 s
   PASS  routing      6 of 6 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 719 s
   PASS  rtl          7 of 7 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 1134 s
   PASS  lvs          11 of 11 items passed, 1172 s
   (ir, drc, goals and record had not finished when this record was written, 45 minutes in)

The ``power`` check's instance table (``power/instances.tsv`` in the run's
folder) sums to 26.00 mW on the sustained workload at the typical corner,
under the 30.0 mW goal and 1.10 mW over revision 1.2's 24.90 mW. The tree's
extra sinks account for most of it (Clock tree, above).

``grid`` failed on the balance buffers' supply pins:

.. code-block:: text

   fail pins: 34 supply pins are on no net of their kind (global_connect ties cells that were
   added late): eco_balance_716096/VDD, eco_balance_716096/VSS, ... and 29 more

The edit had set each new buffer ``dont_touch`` before the round's own
``global_connect``, which skips such cells. The buffers abut the rails, so
``lvs`` passed on the GDS. The edit now joins them to the grid first
(74dc45c). The same database with the 17 cells joined by hand (released,
``global_connect``, held again, written as variant ``em_rev12_spare_supply``)
passes ``grid``:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 69 s

That database is a development figure only. The committed flow, which joins
the buffers in the edit, has not been rebuilt.

Own checks
----------

``make spare-checks`` on the closed base:

.. code-block:: text

   FOURSTATE PASS: rtl, netlist (1_2_yosys.v), final (6_final.v)
   final: utilisation 54.5 % (cells 613568 um2, macros 902805 um2, core 2783660 um2), band 50 to 58 %
   final: hold buffers 1588, 25895 um2, 4.22 % of standard-cell area, limit 8 %
   FINAL PASS
   TOPMETAL2 PASS: nothing on TopMetal2 or TopVia2
   CLOCK_SLEW PASS (func and shift)
   SCAN PASS: 6_final.v, 8 chains shifted (chain 7: 241 flip-flops)
   SPARE PASS: 966 spare cells as placed, 0 resized

Not checked
-----------

* The base was not built by ``make signoff`` from an empty folder, and the
  committed flow differs from this build in two places that it had already
  passed: the third round's edit (run by hand with the same command as the
  recipe) and the balance buffers' grid connection.
* Hand-off views of the base were not written.
* The power estimate of the second tree was not run; sign-off power is
  above.
* Release 1.0 to 1.2 databases were not rebuilt after the change to the flow
  keys (8edd4bc) and the optional hook in ``flow/post_cts.tcl`` (8f7fd01).
