Sign-off run 5: releases 1.0 and 1.1 from one make signoff
============================================================

Sign-off run 5 built all four steppings from an empty build folder on a
clean clone of commit 113ff7a, with the locked limits beside the checkout,
an empty home folder and the pinned eight threads, in one ``make signoff``.
It differs from run 4 in the build and the checks, not in the design: every
stage is now keyed on the content of its inputs, ``make signoff`` builds
release 1.0 and revision 1.1 in one graph of steps, the bench has the checks
of design review rows V7 to V11, and the hand-off reads ``tgm_pwr.v`` back.
The RTL, the constraints, the flow settings and the ECO scripts are those of
run 4.

.. code-block:: text

   make signoff                                  2 h 15 min 0 s, exit 0
   signoff run signoff/tgm.toml --release --out build/signoff-release/tgm
   signoff run signoff/tgm_flight.toml --release --out build/signoff-release/tgm-flight
   signoff run signoff/tgm_rev11.toml --release --out build/signoff-release/tgm-rev11
   signoff run signoff/tgm_rev11_flight.toml --release --out build/signoff-release/tgm-rev11-flight

.. code-block:: text

   SIGNOFF PASS tgm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tgm-flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tgm-rev11: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tgm-rev11-flight: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tgm: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS tgm-flight: 31 passed; not applicable: rebuilt, levels, faults    (--release)
   SIGNOFF PASS tgm-rev11: 31 passed; not applicable: rebuilt, levels, faults    (--release)
   SIGNOFF PASS tgm-rev11-flight: 31 passed; not applicable: rebuilt, levels, faults    (--release)

The routed databases of the base, ``em``, the flight stepping and
``em_rev11`` are byte for byte those of run 4, and the netlists and DEFs of
all four equal run 4's once the clone's path is taken out. Only the GDS
files differ, in their time stamps. ``--record`` rewrote
``runs/signoff.csv`` byte for byte, the bench figures included, so the new
checks run outside the workload that sets them. The four release runs were started by hand, each once its
sign-off run had passed, and took 7 to 10 minutes each beside the build.

Every own check passed on all four steppings: four-state reset on the RTL,
the synthesised and the final netlists (the patched RTL and its synthesis
for revision 1.1), the final check (utilisation 54.1%, aspect 1.599, hold
buffers 1.90%), TopMetal2, clock-pin slew in both modes (worst 0.134 ns at
the typical corner on ``em``), scan shift through all eight chains (chain 7
at 237 flip-flops in revision 1.1), the change counts and the flight SDC
checks:

.. list-table::
   :header-rows: 1

   * - stepping
     - against
     - cells changed
     - clock tree
   * - flight
     - em
     - 31 (0.08%)
     - unchanged
   * - em_rev11
     - em
     - 39 (0.10%)
     - two new flip-flops on existing clock nets
   * - flight_rev11
     - em_rev11
     - 31 (0.08%)
     - unchanged
   * - flight_rev11
     - em
     - 70 (0.18%)
     - two new flip-flops on existing clock nets

Every hand-off check passed on all four: the abstract, the netlist with
supplies against the layout (144,031 instances of ``em``, 288,050 cell and
18 macro supply pins), the timing models at three corners (every arc within
10 ps) and the written SDC of both modes at three corners, every port within
0.15 ps (``em``), 0.30 ps (flight), 0.13 ps (``em_rev11``) and
0.31 ps (``flight_rev11``) of the block's own timing.

The bad inputs of the checks were run afterwards on this run's databases and
views: ``make handoff-check-cases`` (abstract, supply netlist with an SRAM
array supply on ``VSS``, timing model, and the two written-SDC faults) and
``make check-eco-cases`` (cells moved, a clock-tree buffer moved, a buffer
added on a clock net, a flight SDC with 40 ps of hold uncertainty) rejected
each case for its planted fault.

First attempt
-------------

A first ``make signoff`` at commit 85dc6c5 was stopped by hand 75 minutes
in. Its first sign-off run piped its output into ``build/signoff/tgm.log``
before the folder existed in an empty build, so the pass of a run that was
passing could not have been read, and with two steps at a time the ECO
rounds had taken both slots when ``em`` was done, which held the sign-off
runs back by 25 minutes. Commit 113ff7a makes the folder first, runs three
steps at a time, and starts each stepping's own checks and hand-off after
its sign-off run, so that the runs, which take turns, set the pace. Up to
the stop, the attempt had rebuilt the base, ``em``, the flight stepping and
``em_rev11`` byte for byte as run 4, and the own checks and hand-off views
of three steppings had passed.

Schedule
--------

The steps of the second attempt, from the files' times:

.. code-block:: text

   0:00  start, synthesis of release 1.0 and of revision 1.1 side by side
   0:20  base routed
   0:33  em; sign-off run of tgm starts, flight and em_rev11 ECO rounds beside it
   0:42  em_rev11      0:50  flight      0:57  flight_rev11
   0:58  tgm passes;          own checks 1:00, hand-off 1:07
   1:22  tgm-flight passes;   own checks 1:25, hand-off 1:31
   1:45  tgm-rev11 passes;    own checks 1:48, hand-off 1:55
   2:09  tgm-rev11-flight passes; own checks 2:11, hand-off 2:15, exit 0

Reuse of a kept build folder
----------------------------

A kept build folder is now reused after a fresh checkout. This was shown
on hard-linked copies of this run's build folder under fresh clones at
another path, so that the run's own folder stayed as it was (every key,
result and pass file there kept its time, which was checked afterwards).

* With nothing changed, ``make signoff`` computed the keys, found every one
  equal, and exited 0 in 2.2 s. Nothing was rebuilt, not even the
  synthesis of the patched copy, although every source file of the clone
  was newer than every result. A fresh clone of commit eadbbc6, which adds
  the records of this run, did the same over another copy (1.8 s, exit 0).
* With a comment added to ``scripts/handoff/power_pins.tcl``, ``make
  signoff`` found the four hand-off keys changed and nothing else, rebuilt
  the hand-off views of the four steppings, passed every read-back check,
  and exited 0 in 10 min 43 s.
* With a comment added to ``flow/post_global_route.tcl``, ``make -n
  signoff`` listed global route, detailed route and the final stage of the
  base, then every ECO round, the feed points, all four sign-off runs, the
  own checks and the hand-off views. Synthesis, floorplan, placement and
  the clock tree were not listed, since their keys did not change:

.. code-block:: text

   KEY build/keys/flow/base/grt.key: inputs changed
   KEY build/keys/flow/base/route.key: inputs changed
   KEY build/keys/flow/base/finish.key: inputs changed
   KEY build/keys/eco/em.key: inputs changed
   ...
   KEY build/keys/release/signoff-flight_rev11.key: inputs changed
   KEY build/keys/release/handoff-flight_rev11.key: inputs changed
   do-grt
   do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
   do-finish do-gds
   eco-round ECO_START=base ECO_TARGET=em_1
   eco-round ECO_START=em_1 ECO_TARGET=em
   power-sources
   eco-round ECO_START=em ECO_TARGET=flight_1
   eco-round ECO_START=flight_1 ECO_TARGET=flight
   eco-round ECO_START=em ECO_TARGET=em_rev11
   eco-round ECO_START=em_rev11 ECO_TARGET=flight_rev11_1
   eco-round ECO_START=flight_rev11_1 ECO_TARGET=flight_rev11
   signoff run signoff/tgm.toml --record
   ...

The dry run was not followed by a real one, which would take the two hours
of a full build from global route on.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 4
     - sign-off run 5
   * - build
     - release 1.0 by ``make signoff`` from empty (2 h 0 min); revision 1.1
       by ``make signoff-rev11`` and ``make handoff`` in a second clone on
       run 4's ``em``
     - all four steppings by one ``make signoff`` from empty (2 h 15 min 0 s)
   * - stages redone after a fresh checkout
     - those whose sources are newer than their results (all of them)
     - none, until an input's content changes
   * - setup, hold (em, flight, em_rev11, flight_rev11), ns
     - +1.050 / +0.031, +1.098 / +0.032, +1.049 / +0.031, +1.098 / +0.032
     - the same
   * - bench checks of rows V7 to V11
     - none
     - in ``registers``, ``core_reset`` and ``apb_reset`` of both benches
   * - model's register side against the design
     - not compared
     - ``make regs-model`` and ``make rev11-regs-model`` in CI
   * - ``tgm_pwr.v`` read back
     - no
     - every instance and supply pin

Not checked
-----------

* The register-side comparison runs one seed, does not compare
  ``STATUS[1:0]`` or ``apb_pready``, and reads the take and image-arrival
  edges from two signals inside ``u_regs``.
* A needless map-port wait during a merge that does read priors still
  passes the bench (design review row R7).
* The reuse was shown on a hard-linked copy of this run's build folder, with
  one real redo (the hand-off views) and the rest as a dry run.
