Sign-off run 4: release 1.0 signed off in full, and revision 1.1
=================================================================

Sign-off run 4 built release 1.0 from an empty build folder on a clean clone
of commit 1cbd3e5, with the locked limits beside the checkout, an empty
home folder and the pinned eight threads, in one ``make signoff``. It
differs from sign-off run 3 in the hand-off SDC, which now counts the port
budgets from one common register per clock moved by its standoff, in a
hand-off check that also compares every port, and in the map-port latency
check of the bench. The flow, the ECO rounds and the RTL are those of run 3.

.. code-block:: text

   make signoff                                  2 h 0 min 13 s, exit 0
   signoff run signoff/tgm.toml --release --out build/signoff-release/tgm
   signoff run signoff/tgm_flight.toml --release --out build/signoff-release/tgm-flight

.. code-block:: text

   SIGNOFF PASS tgm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tgm-flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tgm: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS tgm-flight: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The base and both steppings came out as in run 3. The base netlist and DEF
equal route trial 7's, and ``--record`` rewrote ``runs/signoff.csv`` byte for
byte. The lock check passed, since the locked limits stood beside the clone
this time. Every own check passed on both steppings: four-state reset on the
RTL, the synthesised and the final netlists, the final check (utilisation
54.1%, aspect 1.599, hold buffers 1.90%), TopMetal2, clock-pin slew in both
modes (worst 0.134 ns on ``em``, 0.135 ns on the flight stepping, at
typical), scan shift through all eight chains, the flight change count
(31 cells, 0.08%) and the flight SDC check. The hand-off views of both revision 1.1 steppings passed every
read-back check, the written SDC within 0.13 ps (``em_rev11``) and 0.31 ps
(``flight_rev11``) of the block's own timing at every port, mode and
corner. Every hand-off check passed on
both steppings: abstract, timing models at three corners (every arc within
10 ps) and the written SDC in both modes at three corners.

The bad inputs of the checks were run on this run's databases and views
afterwards: ``make handoff-stepping-cases HANDOFF_STEPPING=em`` (abstract,
timing model, and the two written-SDC faults) and ``make check-eco-cases``
(in the clone of revision 1.1 below) rejected each of their cases for the
planted fault.

Hand-off SDC
------------

Each mode is now written at each corner in a session of its own, with the
register clock arrivals of that corner, and ``scripts/handoff/reference.py``
picks for each clock the register whose late and early arrivals stand off
the per-corner reference registers most evenly, and moves the budgets by
the mean standoff (input delays shorter, output delays longer). On the
engineering model that is ``u_intake/entry[4]`` for ``clk_core`` (standoff
+4.150 ps late, +3.755 ps early, spread 0.143 ps) and
``u_regs/tilt_limit[6]`` for ``clk_apb`` (-1.113 ps, -1.006 ps, spread
0.142 ps). The two errors of run 3 had opposite signs at slow and fast, so
no offset on run 3's register could fit both. The standoff of the chosen
registers is within 0.3 ps of equal at all three corners, which the figures
of the surveyed registers allowed (4,427 ``clk_core`` and 235 ``clk_apb``
candidates). One SDC per mode was kept, since an SDC per corner with delays
from the clock port would have carried each corner's clock latency into the
budgets that an integrator reads.

The check now also compares every port's setup and hold slack, which found
that a first version of the writer moved output delays the wrong way: the
worst slacks agreed within 0.14 ps while 84 port slacks were up to 8.44 ps
apart (``tests/cases/handoff_constraints_output_standoff.tcl`` repeats that
fault and fails the check). Written SDC against the block's own constraints,
worst setup slack, in ps (hold agreed exactly in both runs):

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 18 18 16

   * - stepping, mode
     - corner
     - run 3
     - run 4, worst setup
     - run 4, widest port
     - check
   * - em, func
     - slow
     - -1.59 (fail)
     - -0.14
     - 0.14
     - pass
   * - em, func
     - typical
     - not checked
     - +0.14
     - 0.14
     - pass
   * - em, func
     - fast
     - +1.26 (fail)
     - -0.08
     - 0.14
     - pass
   * - em, shift
     - slow, typical, fast
     - -1.59, not checked, +1.25
     - -0.14, +0.14, -0.09
     - 0.15
     - pass
   * - flight, func
     - slow, typical, fast
     - -1.58, not checked, +1.58
     - +0.22, +0.29, -0.29
     - 0.29
     - pass
   * - flight, shift
     - slow, typical, fast
     - -1.58, not checked, +1.58
     - +0.22, +0.29, -0.29
     - 0.30
     - pass

Map-port latency
----------------

The bench now fails a k+4 map response unless a merge that reads the
finished map could be running when its request, or the one queued ahead of
it, was taken (design review row R7). The twelve runs passed in the sign-off
run's bench, gate-level simulation and mutants.

Revision 1.1
------------

Revision 1.1 was built at commit d77f51d in a second clone, with the same
locked limits and an empty home folder, from a copy of this run's base and
``em`` databases and power feed points. The clone's sources were dated
before the copied databases, so that make took ``em`` as up to date and
built only what revision 1.1 adds:

.. code-block:: text

   make signoff-rev11                            1 h 17 min 21 s, exit 0
   make handoff HANDOFF_STEPPINGS="em_rev11 flight_rev11"      11 min 3 s, exit 0

.. code-block:: text

   SIGNOFF PASS tgm-rev11: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tgm-rev11-flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tgm-rev11: 31 passed; not applicable: rebuilt, levels, faults    (--release)
   SIGNOFF PASS tgm-rev11-flight: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The ECO is recorded in ``runs/eco_rev11.rst``. Own checks of ``em_rev11``:
four-state reset on the patched RTL, its synthesis and the final netlist,
final (54.1%, 1.90% hold buffers), TopMetal2, clock-pin slew, scan shift
with chain 7 at 237 flip-flops, and the change count against ``em`` (39
cells, 0.10%, two new flip-flops on existing clock nets) all passed.
The flight ECO on ``em_rev11`` came out as release 1.0's did on ``em``:
setup +1.098 ns, hold +0.032 ns at 60 ps, 30 cells added and 1 resized
(0.08%), the clock tree unchanged. Its own checks passed likewise: four-state
reset, final (1.90% hold buffers), TopMetal2, clock-pin slew, scan shift,
the change count against ``em_rev11`` (31 cells, 0.08%) and against ``em``
(70 cells, 0.18%, two new flip-flops on existing clock nets), and the flight
SDC check.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 3, em
     - sign-off run 4, em
     - sign-off run 4, em_rev11
   * - verdict
     - SIGNOFF PASS, ``make signoff`` failing on the hand-off SDC
     - SIGNOFF PASS, ``make signoff`` exit 0
     - SIGNOFF PASS
   * - setup slack, func, slow
     - +1.050 ns
     - +1.050 ns
     - +1.049 ns
   * - hold slack, fast
     - +0.031 ns
     - +0.031 ns
     - +0.031 ns
   * - written SDC against the block, worst
     - 1.59 ps
     - 0.15 ps (em), 0.30 ps (flight)
     - 0.13 ps (em_rev11), 0.31 ps (flight_rev11)
   * - cells placed, synthesised
     - 38,158, 29,928
     - 38,158, 29,928
     - 38,197, 29,958
   * - registers
     - 4,666
     - 4,666
     - 4,668
   * - power
     - 39.07 mW
     - 39.07 mW
     - 39.08 mW
   * - clean-clone build
     - two ``make signoff`` in one folder
     - one ``make signoff`` from empty
     - ``make signoff-rev11`` on run 4's ``em``

Not checked
-----------

* Revision 1.1 was not built by the same ``make signoff`` invocation as
  release 1.0, nor from an empty build folder: it reused run 4's ``em``
  database in a second clone at a later commit. The commits between 1cbd3e5
  and d77f51d change no input of the base flow or of ``em``.
* The hand-off checks compare the abstract with the layout by pins and
  outline only and do not read ``tgm_pwr.v`` back.
* A needless map-port wait during a merge that does read priors still
  passes the bench (design review row R7).
