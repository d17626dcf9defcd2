Route trial 5
=============

This run rebuilt ``tgm`` from an empty build folder with a slew margin of 50%
in place of 30%, to cover the one net that route trial 4 left at 1.243 ns. It
was then timed and checked by the sign-off command.

.. code-block:: text

   rm -rf build/flow && make gds
   signoff run signoff/tgm.toml --only timing,layout

The wider margin made placement insert 235 buffers where trial 4 had 84, and
the bank channels were placed differently. The misses moved to other nets
instead of going away, and new ones came up:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 8 pins over; worst u_accum/u_acc_b1_w0/place14565/A 1.368 ns (at most 1.2)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_mapport/u_map_0/u_macro/A_DOUT[5] 71.92 fF (at most 64)
   fail slew/func/typ_1p20V_25C: 166.9 ps (at most 150), u_accum/g_bank[0].newer_word1[9]$_DFF_P_/CLK; 2 of 4662 pins over

.. list-table::
   :header-rows: 1

   * - figure
     - trial 4 (30%)
     - trial 5 (50%)
   * - utilisation
     - 53.98%
     - 54.22%
   * - setup, slow, sign-off (ns)
     - +0.600
     - +0.175
   * - hold, worst corner, sign-off (ns)
     - +0.015
     - +0.012
   * - slew pins over, slow corner
     - 2
     - 8
   * - capacitance pins over
     - 0
     - 1
   * - clock-pin slew, typical (ps)
     - 124
     - 167 (2 pins over)
   * - clock skew, port-register skew (ns)
     - 0.37, 0.09
     - 0.65, 0.35

The margin is back at 30%. A clean rebuild with it reproduced trial 4 to the
last figure of the sign-off report, and that database is the one in the build
folder. The remaining misses sit on long nets in and
around the bank channels, whose extracted slew and load the flow's estimate
does not predict well enough for a margin to cover them. They need a repair
on the routed database against the sign-off extraction, which the flow does
not have yet.
