Revision 1.2: hold between the clocks in the shift mode, and reset timing
=========================================================================

Revision 1.2 was signed off with two gaps in its constraints. The ``shift``
mode kept the functional mode's ``set_false_path -hold`` on every crossing,
although both clocks are the 40 ns shift clock there and a capture may
pulse both, so hold between ``clk_apb`` and ``clk_core`` was never checked.
The reset pins were bounded to one period of their clock with the clock
latency left out, so nothing held the paths that decide the interface
description's reset edge counts to its 2 ns. The revision 1.2 constraints
(``constraints/tgm_rev12_func.sdc``, ``tgm_rev12_shift.sdc`` and their flight
versions) now time hold between the clocks in ``shift`` and bound those
reset paths with the latency kept, at most 2 ns before the clock edge and
never ahead of it. Releases 1.0 and 1.1 keep their constraint files and
databases as signed off.

All runs below are in the development build at the pinned eight threads.
The flows and the first three closure rounds of ``em_rev12`` were built
again from the committed files and equal sign-off run 6's databases byte
for byte (md5 of ``6_final.odb``: ``rev12`` ab4f8b8c, ``em_rev12_1``
7f974928, ``em_rev12_2`` 10be5c08, and ``em_rev12_3`` 38ac53e4, run 6's
``em_rev12``; ``base`` ef012e01, ``em_1`` 2736e4a2, ``em`` 3a4488af,
``em_rev11`` 782a6d96, ``flight_rev11_1`` 529ec644, ``flight_rev11``
8ee139c3).

Before the repair
-----------------

``signoff run signoff/tgm_rev12.toml -D variant=em_rev12_3 --only timing``
with the new constraints on run 6's ``em_rev12``:

.. code-block:: text

   fail removal/func/slow_1p08V_125C: -1.6036 ns (at least 0), rst_core_n to u_core_reset_sync/stage1$_DFF_PN0_/RESET_B; 2 of 858 endpoints miss, by 2.145 ns in all
   fail removal/func/fast_1p32V_m40C: -0.69728 ns (at least 0), rst_core_n to u_core_reset_sync/stage1$_DFF_PN0_/RESET_B; 2 of 858 endpoints miss, by 0.966 ns in all
   fail hold/shift/slow_1p08V_125C: -0.57631 ns (at least 0), u_regs/status_ack$_DFF_PN0_/Q to u_regs/u_core/u_status_ack_sync/stage1$_DFF_PN0_/D; 69 of 14604 endpoints miss, by 27.83 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.26067 ns (at least 0), u_regs/status_ack$_DFF_PN0_/Q to u_regs/u_core/u_status_ack_sync/stage1$_DFF_PN0_/D; 69 of 14604 endpoints miss, by 12.7 ns in all
   figures: period_ns=8.62 setup_slack_ns=0.076534 hold_slack_ns=-1.6036

Every shift-mode miss runs from ``clk_apb`` into ``clk_core``, whose
registers are clocked about 0.4 ns later at the fast corner and 0.7 ns
later at the slow one. Nothing fails from ``clk_core`` into ``clk_apb``. The
failing endpoints, with the worst slack of each group on the sign-off
extraction:

.. list-table::
   :header-rows: 1
   :widths: 50 10 20 20

   * - endpoint
     - bits
     - slow
     - fast
   * - ``u_regs.u_core.u_status_ack_sync.stage1``
     - 1
     - -0.576
     - -0.261
   * - ``u_regs.u_core.u_config_request_sync.stage1``
     - 1
     - -0.561
     - -0.252
   * - ``u_regs.u_core.shadow_tilt_limit``
     - 16
     - -0.521
     - -0.226
   * - ``u_regs.u_core.shadow_min_points``
     - 8
     - -0.516
     - -0.224
   * - ``u_regs.u_core.shadow_step_limit``
     - 8
     - -0.513
     - -0.223
   * - ``u_regs.u_core.shadow_decay``
     - 4
     - -0.507
     - -0.222
   * - ``u_regs.u_core.shadow_rough_limit``
     - 16
     - -0.504
     - -0.219
   * - ``u_regs.u_core.pending_dy``
     - 8
     - -0.408
     - -0.185
   * - ``u_regs.u_core.pending_dx``
     - 7
     - -0.316
     - -0.153

The two removal misses are the releases into the first stages of the reset
synchronizers (``u_core_reset_sync`` and ``u_regs.u_apb_reset_sync``), which
the reset pin reaches through its input buffer alone (0.092 ns at the fast
corner), while ``clk_core`` reaches the synchronizer 0.825 ns after its pin.
A release up to 0.7 ns after a clock edge could so be taken at that edge,
one edge earlier than the interface description counts. The fall
of ``rst_core_n`` through the clear of the core synchronizer's second stage
to ``u_regs.u_core_running_sync.stage1`` met its 2 ns at +0.077 ns (slow),
and became the worst setup figure of the block.

Repair
------

Two closure rounds on ``em_rev12_3`` (``eco/rev12_hold.mk``): ``em_rev12_4``
with the shift constraints, and ``em_rev12`` with the functional
constraints of revision 1.2, both with 30 ps of hold margin for the flight
stepping's 20 ps of extra uncertainty.

The first three attempts at the shift round stopped in slew repair after
the hold buffers were in (``RSZ-0074``, a global route that misses a pin of
``u_solver/g_unit[0].u_mac/u_accumulate/_0469_``): when the round repaired
hold itself, when the hold repair came first as an edit, and when the edit
also routed the whole block globally again. A trial that held each such net
``dont_touch`` and repaired slew again found six more across the block
before it was stopped. The rounds before had repaired slew with 35% margin, and
each delay cell drives one load next to it, so the two rounds repair hold
only (``eco/rev12_hold_edit.tcl``) and sign-off checks slew.

.. code-block:: text

   ECO start    setup slow +19.814, setup fast +24.677, hold slow -0.576, hold fast -0.261, slew misses 0, cap misses 0, fanout misses 0
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 120 hold buffers.
   ECO repaired setup slow +19.814, setup fast +24.677, hold slow +0.090, hold fast +0.032, slew misses 0, cap misses 0, fanout misses 0
   ECO cells: 35674 at the start, added 120, resized 0, moved 0, removed 0, 120 changed (0.34 %)
   ECO final    setup slow +19.816, setup fast +24.675, hold slow +0.062, hold fast +0.021, slew misses 0, cap misses 0, fanout misses 0

The reset round (``em_rev12``, functional constraints of revision 1.2) put
six delay cells on the two first-stage reset pins:

.. code-block:: text

   ECO start    setup slow +0.089, setup fast +1.128, hold slow -1.604, hold fast -0.697, slew misses 0, cap misses 0, fanout misses 0
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   ECO cells: 35794 at the start, added 6, resized 0, moved 0, removed 0, 6 changed (0.02 %)
   ECO final    setup slow +0.093, setup fast +1.134, hold slow +0.177, hold fast +0.047, slew misses 0, cap misses 0, fanout misses 0

Both rounds routed with no DRC violation. ``flight_rev12`` is the unchanged
flight ECO (two rounds) on the new ``em_rev12``: 27 cells added (0.08%),
clock tree unchanged. md5 of ``6_final.odb``: ``em_rev12_4`` 7eb77c38,
``em_rev12`` e3e16103, ``flight_rev12_1`` 6fdb858e, ``flight_rev12``
f4357b7f.

After the repair
----------------

``signoff run signoff/tgm_rev12.toml --record`` on the new ``em_rev12``, by
hand in the development build (commit db63bb5 with the documents of this
record uncommitted):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 726 s
   PASS  drc          3 of 3 items passed, 3693 s
   SIGNOFF PASS tgm-rev12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The same run of ``signoff/tgm_rev12_flight.toml`` on ``flight_rev12``, at
commit 65d5515 in the development build (the flows and rounds rebuilt
nothing; the md5 of ``6_final.odb`` are those above):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 561 s
   PASS  power        4 of 4 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 3607 s
   SIGNOFF PASS tgm-rev12-flight: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the ``tgm-rev12-flight`` rows of ``runs/signoff.csv`` (hold
+0.002064 ns, setup +0.09413 ns, 24.9005 mW, cell area 591,081 um2).

Slack in ns at the slow (setup) and fast (hold) corners, from the sign-off
runs' timing reports. The release paths end at the first stage of each
reset synchronizer, the fall at ``u_regs.u_core_running_sync.stage1``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - path
     - run 6 ``em_rev12``, new constraints
     - ``em_rev12``
     - ``flight_rev12``
   * - shift hold, ``clk_apb`` into ``clk_core``
     - -0.576 slow, -0.261 fast
     - met (block worst +0.064 slow, +0.022 fast)
     - met (block worst +0.045 slow, +0.002 fast)
   * - ``rst_core_n`` release, max (2 ns)
     - met
     - +0.577
     - +0.577
   * - ``rst_core_n`` release, min (removal)
     - -1.604 slow, -0.697 fast
     - +0.633 slow, +0.260 fast
     - +0.613 slow, +0.240 fast
   * - ``rst_apb_n`` release, max (2 ns)
     - met
     - +0.867
     - +0.867
   * - ``rst_apb_n`` release, min (removal)
     - missed
     - +0.569 slow, +0.209 fast
     - +0.548 slow, +0.188 fast
   * - ``rst_core_n`` fall to the register side, max (2 ns)
     - +0.077
     - +0.093
     - +0.094
   * - ``rst_core_n`` fall to the register side, min
     - met
     - +0.412 fast
     - +0.392 fast
   * - setup, functional, slow (block)
     - +0.077
     - +0.093
     - +0.094
   * - hold, functional, fast (block, resets aside before)
     - +0.047
     - +0.047
     - +0.033

The core loop keeps its +0.312 ns; the block's setup figure is now the
``rst_core_n`` fall path, which runs through a delay cell that the flow put
on the core reset net for the removal of the core's flip-flops. Power on
the workload is 24.90 mW, as before. The own checks (four-state, final,
TopMetal2, clock-pin slew, scan shift; change count and flight SDCs for the
flight stepping) passed on both steppings.

``make handoff-stepping HANDOFF_STEPPING=em_rev12`` wrote the hand-off views
of the new ``em_rev12`` and passed every read-back: the abstract against
revision 1.1's, the supply netlist, the timing models (every arc within 10
ps) and the written SDC of both modes at three corners (within 1 ps). Its
first call failed the timing models, because with the clear arcs on,
``rst_core_n`` had arcs to both clocks, and the model session now leaves
that setting out.

Release runs
------------

``make SIGNOFF_FLAGS=--release`` on the pass targets of each stepping
(``build/signoff/NAME.pass``, ``build/checks/STEPPING.pass`` and the
hand-off ``STEPPING.pass``), in the development build: ``em_rev12`` at
commit 65d5515, ``flight_rev12`` at 019e3cb (after the flight record rows
were committed). Each call also redid the release run and hand-off views of
the revision 1.1 stepping that its hand-off is compared with, because the
inputs of their keys had changed since those were last made (the timing
model script among them); their databases are unchanged.

.. code-block:: text

   SIGNOFF PASS tgm-rev12: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tgm-rev12-flight: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tgm-rev11: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS tgm-rev11-flight: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed in each (24 of 24 figures equal to ``runs/signoff.csv``).
The own checks of both revision 1.2 steppings passed again (four-state on
RTL, netlist and final netlist; final; TopMetal2; clock-pin slew; scan
shift of 8 chains; for ``flight_rev12`` the change count, 0.08% with the
clock tree unchanged, and both flight SDCs). The hand-off views of all four
steppings were written and passed every read-back: abstract, supply
netlist, timing models within 10 ps at three corners, written SDC within 1
ps in both modes at three corners, and for revision 1.2 the abstract match
against revision 1.1 (outline 2130.24 x 1341.9 um, 203 pins and 257 pin
shapes the same).

Rebuild from the committed files
--------------------------------

On a clean clone at commit f15f552 with an empty build folder, ``make
-j2 build/flow/results/ihp-sg13g2/tgm/flight_rev12/6_final.odb`` ran the
revision 1.2 flow and all seven closure rounds (five of ``em_rev12``, two
of ``flight_rev12``) at the pinned eight threads in about 2 h 10 min (exit 0). Every
``6_final.odb`` equals the development build's byte for byte: ``rev12``
ab4f8b8c, ``em_rev12_1`` 7f974928, ``em_rev12_2`` 10be5c08, ``em_rev12_3``
38ac53e4, ``em_rev12_4`` 7eb77c38, ``em_rev12`` e3e16103,
``flight_rev12_1`` 6fdb858e, ``flight_rev12`` f4357b7f. The databases that
were signed off above therefore rebuild from the committed files, without
the hand-refreshed key of ``em_rev12_3`` in the development build.

Not run in this record: a ``make signoff`` from an empty build folder (the
sign-off runs, own checks and hand-off views were not run on the clean
clone).
