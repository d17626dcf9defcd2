Sign-off run 6, first attempt: stopped at the revision 1.2 flight ECO
=====================================================================

The first attempt at sign-off run 6 was one ``make signoff`` from an empty
build folder on a clean clone of commit 4ffc364, with the locked limits
beside the checkout, an empty home folder and the pinned eight threads, to
build all six steppings (releases 1.0, 1.1 and 1.2, each engineering model
and flight) and their hand-off views. The second flight ECO round of
revision 1.2 stopped on a resizer error 2 h 44 min in. The make was stopped
by hand 3 h 50 min in, when the sign-off runs, which take turns, had passed
``tgm`` and were running ``tgm-flight``: at about 50 minutes each on this
machine the remaining four would not have finished in the session. It is
not a sign-off of revision 1.2. The fault, its fix and what was run by hand
on this attempt's databases are below.

.. code-block:: text

   make signoff                        started 06:13:37, stopped at 3 h 50 min (exit 137)
   signoff run signoff/tgm.toml --release --out build/signoff-release/tgm
   signoff run signoff/tgm_rev12.toml --out build/signoff-hand/tgm-rev12                  (by hand)
   signoff run signoff/tgm_rev12.toml --record --out build/signoff-hand/tgm-rev12-record  (by hand)
   signoff run signoff/tgm_rev12_flight.toml -D results=HAND --record \
     --out build/signoff-hand/tgm-rev12-flight-record                                     (by hand, second clone)

``HAND`` is a folder of links to this attempt's ``rev12``, ``em_rev12`` and
``flight_rev12_1`` results and to the ``flight_rev12`` made again with the
fixed script (below). The revision 1.2 flight run used a second clone of
the same commit on the same build folder, so that the two ``--record`` runs
did not write one ``runs/signoff.csv`` at once.

.. code-block:: text

   SIGNOFF PASS tgm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tgm: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS tgm-flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL tgm-rev12 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tgm-rev12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tgm-rev12-flight: 30 passed; not applicable: rebuilt, levels, faults, record

The first hand run of ``tgm-rev12`` failed only ``record``, since
``runs/signoff.csv`` had no row of ``tgm-rev12`` (``run once with --record,
and commit it``). The ``tgm`` and ``tgm-flight`` rows were rewritten byte
for byte by this attempt's ``--record`` runs. The own checks of ``em``
(four-state on RTL, synthesised and final netlists, final, clock-pin slew
in both modes, worst 0.134 ns at the typical corner, scan shift through the
eight chains) and its hand-off read-back (abstract, supply netlist, timing
models at three corners, written SDC of both modes at three corners) passed.

Schedule
--------

From the files' times, in hours and minutes from the start. The sign-off
run of ``tgm`` took 53 minutes (25 in run 5), the DRC decks alone about 40,
with a rebuild of run 5's commit and a CI rehearsal at low priority beside
it. Its turn came only when the ECO rounds had left a slot.

.. code-block:: text

   0:01  synthesis of release 1.0 and revision 1.2 done; revision 1.1 beside them
   0:14  base and rev12 placed       0:18  clock trees
   1:02  base and rev12 routed
   1:21  em_1          1:23  em_rev12_1
   1:40  em            1:44  em_rev12_2
   2:03  flight_1      2:04  em_rev11      2:07  em_rev12
   2:21  flight        2:22  flight_rev11_1
   2:26  sign-off run of tgm starts
   2:33  flight_rev12_1
   2:43  flight_rev11; 2:44 flight_rev12 (second round) stops on RSZ-0074
   3:18  tgm passes; own checks and hand-off of em; tgm-flight starts
   3:50  make stopped by hand
   4:21  tgm-flight, already running, passes

Flight ECO of revision 1.2
--------------------------

The second flight round (``flight_rev12_1`` to ``flight_rev12``, hold
margin 0) stopped in its third slew repair, after the hold repair:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.        (first repair: 1 net, nothing sized or added)
   [INFO RSZ-0034] Found 1 slew violations.        (second repair, the same)
   [INFO RSZ-0033] No hold violations found.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'u_solver/g_unit\[0\].u_mac/u_accumulate/_0997_/X' and net
     'u_solver/g_unit\[0\].u_mac/u_accumulate/_0469_' at grid (1306800, 385200):
     found route to 1 pins, expected 2

The round was run again by hand on the attempt's ``flight_rev12_1`` with
the slew and capacitance violators listed before the third repair. None is
listed at the limits, so the one net that the repairs count lies within their 10%
slew margin. The net that stops the resizer is a local net of three pins
within 7 um of each other (``sg13g2_a21o_1`` driving a ``nand3_1`` and an
``xnor2_1``) with no violation. Its global route after the incremental
reroute reaches one of its two loads, which is the kind of route fault
reported to OpenROAD as RSZ-0074 after incremental global routing.

The third slew repair is there for the hold buffers (the script's comment:
hold buffers can drive long wires). In this round timing repair changed no
cell, so the call could only find what the second left. Commit df1be9b
runs it only when setup or hold repair changed a cell (master, place or a
new cell), and logs FLW-0971 otherwise. The rounds that took hold buffers
(``em_1``, ``flight_1``, ``flight_rev11_1``, ``em_rev12_1``,
``flight_rev12_1``) still run it. In the rounds that took none, the third
call in this attempt's logs resized nothing and added nothing.

With the fix, both second flight rounds were run again by hand (``make
eco-round``, eight threads, in the development build) from this attempt's
first-round databases:

.. list-table::
   :header-rows: 1

   * - round
     - result
   * - ``flight_1`` to ``flight`` (release 1.0)
     - FLW-0971, and ``6_final.odb`` byte for byte the attempt's (md5
       3a3c35fa...), netlist and DEF equal once the checkout's path is
       taken out
   * - ``flight_rev12_1`` to ``flight_rev12``
     - FLW-0971, no cell changed, routed; setup +0.312 ns slow, hold
       +0.033 ns fast, no slew, capacitance or fanout miss (``ECO final``)

Against ``em_rev12`` the new ``flight_rev12`` changes 27 cells of 35,674
(0.08%, all added in the first round) with the clock tree unchanged
(``eco/count_changes.tcl``, CHANGES PASS), and the flight SDC check passed
in both modes (FLIGHT_SDC PASS, ``func`` and ``shift``). Both were run by
hand with the commands of ``eco/eco.mk``.

The change is to ``eco/eco_round.tcl``, a script of release 1.0's ECO
stages, so every ECO stage of every release is keyed again and rebuilt by
the next ``make signoff``. Its databases are expected to be unchanged, and
the next run compares them with this attempt's.

Databases against run 5
-----------------------

Run 5's build folder was not kept: the machine was replaced between the
runs. Its databases were made again beside this attempt from a clean clone
of run 5's commit 113ff7a (``make`` of the flight and ``flight_rev11``
databases, eight threads), and compared byte for byte:

.. list-table::
   :header-rows: 1

   * - database
     - md5 of ``6_final.odb``
     - against the rebuild
   * - base
     - ef012e01...
     - equal
   * - ``em_1``, ``em``
     - 2736e4a2..., 3a4488af...
     - equal
   * - ``em_rev11``
     - 782a6d96...
     - equal
   * - ``flight_1``, ``flight``
     - bb370a68..., 3a3c35fa...
     - equal
   * - ``flight_rev11_1``, ``flight_rev11``
     - 529ec644..., 8ee139c3...
     - equal

Run 5 found its databases equal to run 4's, so the flow repeats at a fixed
thread count and the rebuild stands for run 5's files. ``git diff 113ff7a
4ffc364`` changes no file under ``rtl/``, ``constraints/`` or ``flow/``,
nor ``design.json``, the release 1.0 and revision 1.1 ECO scripts or their
sign-off configurations.

Revision 1.2 by hand
--------------------

Figures of the hand runs on this attempt's databases (``report.json`` of
each run). Setup is at the slow corner, hold at the fast corner, power at
the typical corner on the sustained workload. Revision 1.1 is sign-off run
5's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``em_rev11`` (run 5)
     - ``em_rev12``
     - ``flight_rev12``
   * - power, mW (goal at most 30.0)
     - 39.08
     - 24.90, goal passed
     - 24.90, goal passed
   * - setup slack, ns
     - +1.049
     - +0.312
     - +0.312
   * - hold slack, ns
     - +0.031
     - +0.047
     - +0.033
   * - cell area, um2
     - 604,104
     - 588,811
     - 589,023
   * - synthesized cells
     - 29,958
     - 26,534
     - 26,534
   * - clock-pin slew, worst (sign-off figure), ps
     - not recorded
     - 131
     - 131
   * - lines, branches, mutants, control mutants
     - 99.3%, 98.8%, 30 of 30, 20 of 20
     - 99.3%, 98.7%, 30 of 30, 19 of 20
     - the same RTL and bench
   * - static IR drop
     - 0.042%
     - 0.048%
     - 0.048%

The control mutant that survives is the lost reset of
``u_window.cell_valid`` (README, Open items).

Not checked
-----------

* Revision 1.2 is not signed off: its two sign-off runs were made by
  hand, not by ``make signoff``, neither revision 1.2 configuration was run
  with ``--release``, and the own checks and hand-off views of ``em_rev12``
  and ``flight_rev12`` (the abstract against revision 1.1's included) were
  not run.
* Run 5's own databases were not compared, only a rebuild of its commit.
* ``runs/signoff.csv`` rows of revision 1.2 come from the hand runs with
  ``--record`` on this attempt's databases, not from a ``make signoff``.
* ``flight_rev12`` was made by hand with the fixed script in the
  development build, from this attempt's ``flight_rev12_1``; its own
  checks other than the change count and the flight SDC check (four-state,
  final, clock-pin slew, scan shift) and its hand-off views were not run.
* The own checks and hand-off views of ``flight``, ``em_rev11``,
  ``flight_rev11`` and ``em_rev12`` were not run in this attempt (their
  turn had not come), nor the sign-off runs of ``tgm-rev11`` and
  ``tgm-rev11-flight`` or ``--release`` of anything but ``tgm``.
* The bad inputs of the hand-off and ECO checks were not run on this
  attempt's databases.
