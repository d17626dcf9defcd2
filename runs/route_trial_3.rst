Route trial 3
=============

This run repeated route trial 2 from the placed database with two changes:
design repair runs again after hold repair (in the post-CTS hook and on the
global routes), and the SRAM clock hook reaches up to 800 um for a net of the
right arrival. It was then timed and checked by the sign-off command.

.. code-block:: text

   make gds
   signoff run signoff/tgm.toml --only timing,layout

The SRAM clock change worked. ``u_acc_b0_w0`` A_CLK moved from a level 5 net
(0.20 ns early) to a level 4 net 0.41 ns early at the slow corner, like the
other read clocks.

The slew at the map macro's data inputs did not change:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_mapport/u_map_0/u_macro/A_DIN[13] 0.8952 ns (at most 0.5952)

The extra design repair found only one slew violation at global route. Timed
by the flow on the routed database, A_DIN[13] reads 0.66 ns with placement
parasitics and 0.81 ns with the flow's own extraction, against 0.90 ns at
sign-off. Design repair therefore sees these nets at or under their limit,
and the fix is a slew margin. ``SLEW_MARGIN`` is now 30% and applies to every
design repair of the flow.

Everything else passed as in trial 2, and the ``antenna`` and ``slack`` groups
passed outright once their stale rows were gone from the pending list.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilisation
     - 54.01%
   * - setup, slow, sign-off (ns)
     - +0.679
   * - hold, worst corner, sign-off (ns)
     - +0.022 (fast)
   * - clock skew, port-register skew (ns)
     - 0.65, 0.39
   * - clock-pin slew, typical (ps)
     - 133
   * - router markers, antenna nets
     - 0, 0
   * - run time, CTS to GDS
     - 19.8 min
