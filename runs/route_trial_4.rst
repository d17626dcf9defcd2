Route trial 4
=============

This run rebuilt ``tgm`` from an empty build folder with ``make gds`` and a
slew margin of 30% on every design repair, and was then timed and checked by
the sign-off command.

.. code-block:: text

   rm -rf build/flow && make gds
   signoff run signoff/tgm.toml --only timing,layout

The SRAM data inputs now pass. Two pins on one ordinary data net remain over
the 1.2 ns limit at the slow corner:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_accum/sweep_read_word1[3]$_DFF_P_/D 1.243 ns (at most 1.2), u_accum/_1918_/X 1.238 ns (at most 1.2)

The net runs 380 um from an ``sg13g2_mux2_1`` in the bank 1 channel to a
single flip-flop. Its extracted slew is at least 50% above the flow's
estimate, which the 30% margin does not cover, so the margin is raised to 50%.

Every other group of the two passed. Register skew fell back from 0.65 to
0.37 ns with no change to the tree's settings, so its spread in trials 2 and
3 came from placement, which was not traced further.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 3
     - trial 4
   * - utilisation
     - 54.01%
     - 53.98%
   * - setup, slow, sign-off (ns)
     - +0.679
     - +0.600
   * - hold, worst corner, sign-off (ns)
     - +0.022
     - +0.015 (fast)
   * - slew pins over, slow corner
     - 10
     - 2
   * - clock skew, port-register skew (ns)
     - 0.65, 0.39
     - 0.37, 0.09
   * - clock-pin slew, typical (ps)
     - 133
     - 124
   * - loop's worst endpoint, slow (ns)
     -
     - +2.46
   * - read paths from A_DOUT, slow (ns)
     -
     - +1.40
   * - loop's high bits, hold at the fast corner (ns)
     -
     - +0.02 or more
   * - run time to GDS
     - 19.8 min from the tree
     - 25.9 min from a clean build

At global route the flow measured the following, with no overflow (17% of
Metal1 to Metal5 used). Detailed routing ended with no marker, after 30
diodes at global route and 9 after detailed routing.

.. list-table:: Clocks and hold buffers at global route
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - register insertion delay, mean (ns)
     - 2.148
     - 1.120
   * - register arrivals, least to greatest (ns)
     - 1.918 to 2.326
     - 1.001 to 1.260
   * - A_CLK and map clock advance (ns)
     - 0.378 to 0.458
     - 0.128 to 0.192
   * - B_CLK advance (ns)
     - 0.050 to 0.103
     - -0.002 to 0.036
   * - port registers (156), worst from the mean (ns)
     - 0.108 (1.3%)
     - 0.086 (1.0%)
   * - hold buffers
     - 513 cells, 8,377 um2, 1.40% of cell area
     -

B_CLK came out 0.05 to 0.10 ns early against the 0.20 asked for, because the
hook picks the nearest net by the arrival at its loads and the leaf wires add
to it. Two delay cells end at the loop's high bits.

The loop and read-path figures come from our own timing session on the
sign-off extraction, one corner at a time. The loop's worst path still passes
three delay cells on the bypass select net, which hold repair put there for
the SRAM's B_DIN hold at the slow corner.
