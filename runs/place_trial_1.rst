Placement trial 1
=================

This run took the RTL of ``tgm`` as the sign-off design description lists it,
with ``constraints/tgm_func.sdc``, through synthesis, floorplan and placement
in ORFS with the team's own hooks, on 8 threads. The first pass used the
outline from the plan's area estimate, the second the outline re-derived from
the area that the first pass measured, and the third added the shared tie
cells on top of the second.

.. code-block:: text

   make synth floorplan place
   make place-report check-floorplan check-floorplan-cases

Results
-------

Timing is at global placement, slow corner, ideal clocks, with the SDC's
0.26 ns setup uncertainty and 5% derates. Congestion is the global router's on
the placed database, before the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - pass 1
     - pass 2
     - pass 3
   * - FLOORPLAN_CELL_AREA (um2)
     - 580,000
     - 730,000
     - 730,000
   * - core (um)
     - 2,096.16 x 1,311.66
     - 2,199.36 x 1,375.92
     - 2,199.36 x 1,375.92
   * - placed standard cell area (um2)
     - 653,859
     - 654,276
     - 647,815
   * - utilisation with macros
     - 56.6 %
     - 51.5 %
     - 51.2 %
   * - clk_core worst setup slack
     - +0.95 ns
     - +1.00 ns
     - +1.07 ns
   * - TNS, slow corner
     - 0
     - 0
     - 0
   * - accumulate loop into B_DIN
     -
     - +2.76 ns
     - +2.87 ns
   * - read path from A_DOUT
     -
     - +1.09 ns
     - +1.10 ns
   * - global route overflow
     - 0
     - 0
     - 0
   * - global route usage, Metal1 to Metal5
     - 17.8 %
     - 15.7 %
     - 15.5 %
   * - run time, synthesis to placed
     - 5 min 52 s (placement alone)
     - 7 min 37 s
     - 7 min 29 s

The synthesized netlist has 36,723 instances, 1,934 of them buffers from ABC,
which the floorplan removes. Scan swaps 5,064 flip-flops, and the eight chains
hold 690 flip-flops each on clk_core (689 on chain 3) and 235 on clk_apb. The
placed database holds 43,654 instances in pass 2 and 42,753 in pass 3.

Congestion around the banks, pass 3 (router's map, mean and peak of the
tiles in each region):

.. list-table::
   :header-rows: 1

   * - region
     - cell density
     - routing mean
     - routing peak
   * - bank 0 channel
     - 12.7 %
     - 66.2 %
     - 93.3 %
   * - bank 0 mouth (100 um)
     - 51.3 %
     - 75.3 %
     - 92.2 %
   * - bank 1 channel
     - 10.8 %
     - 65.3 %
     - 90.2 %
   * - bank 1 mouth (100 um)
     - 42.4 %
     - 75.3 %
     - 96.1 %
   * - north pin field
     - 19.8 %
     - 61.1 %
     - 90.0 %

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           56331         16408           29.13%             0 /  0 /  0
   Metal2          185750         57210           30.80%             0 /  0 /  0
   Metal3          341431        108355           31.74%             0 /  0 /  0
   Metal4          452833         21348            4.71%             0 /  0 /  0
   Metal5          572740         45960            8.02%             0 /  0 /  0

Findings
--------

The standard cells came out at 654,000 um2 once placed, against 580,000 um2
that the plan expected after scan, tree and repair, so the first outline gave
56.6% before the clock tree. We set FLOORPLAN_CELL_AREA to 730,000 um2 (the
placed area and 12% for the tree and later repairs), which grows the core to
2,199 by 1,376 um. Placement then reads 51.5%, which should rise to about 54%
on the routed database.

pdngen first stopped with ``[ERROR PDN-0179] Unable to repair all channels``,
after a ``PDN-0178 Remaining channel`` warning around every core Metal5 strap.
It drops the Metal1 to TopMetal1 via stack of a VSS rail that has a Metal5
strap less than about a micron above it. The core Metal5 straps are now 1.2 um
wide and sit in the upper half of their row, and both nets then check clean.

The unconstrained-endpoint check first failed on 5,064 scan inputs (SCD), which
the scan swap leaves tied until the chains are stitched. The check now runs
before the swap and again after stitching, and both pass.

ORFS gives every tied macro pin a tie cell of its own. The floorplan now
shares one tie cell of each polarity among the tied pins of each macro bit,
at most 8 of them, which removed 918 cells from the pin edges in pass 3. The
remaining tie cells mostly hold the reset pins of flip-flops without a reset
high.

Only 43% of the accumulator's cells (1,721 of 4,006) were placed in the bank
channels in pass 2, and 31% (995 of 3,235) in pass 3, so the channels fill to
16% at most. The 60% partial blockage over them is therefore not binding. The
loop still closes with 2.87 ns to spare at this stage.

Not checked
-----------

- Hold, clock tree, and timing with parasitics. Slack at global placement
  assumes ideal clocks.
- The RUDY map reads above 100% on 9,632 tiles in pass 3, 9,570 of them over
  the macros and their halos, where Metal1 to Metal4 are blocked. It is left
  out of the region table. In the channels it averages 60% and at their
  mouths 70%, with at most 5 tiles above 100% in any of these regions.
- During timing-driven placement the placer reported a worst slack of -9 ns
  before its first repair. Its cause was not traced, and the path reports above
  show no such path.
- Grid IR drop, DRC of the grid's vias and the early sign-off run were not part
  of this run.
- The SRAM timing is the kit's Liberty, so the macro paths are estimates until
  sign-off extraction.
