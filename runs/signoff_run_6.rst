Sign-off run 6: releases 1.0, 1.1 and 1.2 from make signoff
============================================================

Sign-off run 6 built all six steppings (releases 1.0, 1.1 and 1.2, each
engineering model and flight) and their hand-off views with ``make
signoff``, on a clean clone with the locked limits beside the checkout, an
empty home folder and the pinned eight threads. The six sign-off runs were
release runs (``SIGNOFF_FLAGS=--release``), which read ``runs/signoff.csv``
and leave it as it is, so they did not take turns. The first call, at
commit 6d5bf5d, passed everything but the written-SDC check of the
revision 1.2 hand-off views (Hand-off, below). After the fix (3f945c5) the
second call in the same clone and build folder redid the six hand-offs,
whose key holds ``scripts/handoff.mk``, and nothing else.

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     6d5bf5d, started 12:50:12, 2 h 48 min, exit 2
   make signoff SIGNOFF_FLAGS=--release     3f945c5, started 15:46:23, 36 min, exit 0

The build folder was that of the first attempt at this run (below, commit
4ffc364). Between the two commits only ``eco/eco_round.tcl``, the
``Makefile``, ``runs/signoff.csv`` (the revision 1.2 rows), the README, the
integration notes, the review table and run records changed, so the keys of the base
flow of release 1.0, the revision 1.1 synthesis and the revision 1.2 flow
from synthesis matched and those stages were kept. Every ECO round of every
release, the power sources, the six sign-off runs, the own checks and the
hand-off views were keyed again and rebuilt; their earlier outputs were
moved out of the build folder before the start.

.. code-block:: text

   SIGNOFF PASS tgm: 30 passed; not applicable: frozen, rebuilt, levels, faults                (--release)
   SIGNOFF PASS tgm-flight: 31 passed; not applicable: rebuilt, levels, faults                 (--release)
   SIGNOFF PASS tgm-rev11: 31 passed; not applicable: rebuilt, levels, faults                  (--release)
   SIGNOFF PASS tgm-rev11-flight: 31 passed; not applicable: rebuilt, levels, faults           (--release)
   SIGNOFF PASS tgm-rev12: 30 passed; not applicable: frozen, rebuilt, levels, faults          (--release)
   SIGNOFF PASS tgm-rev12-flight: 31 passed; not applicable: rebuilt, levels, faults           (--release)

In each run ``record`` passed, and every figure of ``report.json`` equals
its row of ``runs/signoff.csv`` at the file's six digits. The ``tgm`` to
``tgm-rev11-flight`` rows are those of sign-off run 5's ``--record`` runs,
rewritten byte for byte by the first attempt; the revision 1.2 rows come
from the first attempt's ``--record`` runs by hand on the same databases
(next section).

A release of over 10,000 cells leaves out the kit's extra DRC rules (the
command's note on each ``drc``). They were run, and passed, by the
``--record`` runs on byte-equal databases: sign-off run 5 for releases 1.0
and 1.1, the first attempt's hand runs for revision 1.2.

Databases
---------

The ECO round script changed (df1be9b: the last slew repair only when
timing repair changed a cell). Every routed database is byte for byte that
of the first attempt, whose release 1.0 and 1.1 databases equal a rebuild
of sign-off run 5's commit 113ff7a:

.. list-table::
   :header-rows: 1

   * - database
     - md5 of ``6_final.odb``
     - against
   * - base, ``rev12`` (kept)
     - ef012e01..., ab4f8b8c...
     - not rebuilt
   * - ``em_1``, ``em``
     - 2736e4a2..., 3a4488af...
     - first attempt and run 5 rebuild: equal
   * - ``flight_1``, ``flight``
     - bb370a68..., 3a3c35fa...
     - first attempt and run 5 rebuild: equal
   * - ``em_rev11``
     - 782a6d96...
     - first attempt and run 5 rebuild: equal
   * - ``flight_rev11_1``, ``flight_rev11``
     - 529ec644..., 8ee139c3...
     - first attempt and run 5 rebuild: equal
   * - ``em_rev12_1``, ``em_rev12_2``, ``em_rev12``
     - 7f974928..., 10be5c08..., 38ac53e4...
     - first attempt: equal
   * - ``flight_rev12_1``
     - 5b37c0b6...
     - first attempt: equal
   * - ``flight_rev12``
     - db919301...
     - the one made by hand with the fixed round after the first attempt: equal

So the change to a release 1.0 ECO script leaves releases 1.0 and 1.1 as
they were signed off in run 5.

Schedule
--------

From the files' times, in hours and minutes from the start. Up to three
steps ran at a time; from 1:33 the sign-off runs of three steppings ran
together with the last flight rounds, and the load reached about 35 on the
15 cores. The flight hold margin trial (below, four threads) ran beside the
first 70 minutes, and a CI rehearsal at low priority beside the end.

.. code-block:: text

   0:15  em_1          0:16  em_rev12_1
   0:30  em            0:33  em_rev12_2
   0:49  flight_1      0:50  em_rev11      0:53  em_rev12
   1:08  flight        1:09  flight_rev11_1
   1:10  sign-off run of tgm-rev12 starts
   1:23  flight_rev12_1
   1:28  tgm-rev12 passes (18 min); tgm starts
   1:30  flight_rev11  1:33  tgm-flight starts
   1:46  flight_rev12  1:48  tgm passes (20 min); tgm-rev11, tgm-rev11-flight start
   1:55  tgm-flight passes; 1:59 tgm-rev12-flight starts; own checks of em_rev12 pass
   2:10  tgm-rev11, tgm-rev11-flight pass
   2:16  tgm-rev12-flight passes
   2:32  own checks of flight_rev12 pass
   2:48  hand-off views of em_rev12 and flight_rev12 fail the written-SDC check; make exits 2

Own checks
----------

.. list-table::
   :header-rows: 1

   * - stepping
     - four-state (RTL, synthesis, final)
     - final, TopMetal2
     - clock-pin slew, worst at typ (limit 1.2 ns)
     - scan shift, eight chains
     - change count, flight SDC
   * - em
     - pass
     - pass
     - 0.134 ns
     - pass
     - -
   * - flight
     - pass
     - pass
     - 0.135 ns
     - pass
     - 31 cells (0.08%) against em, tree unchanged; both modes pass
   * - em_rev11
     - pass
     - pass
     - 0.134 ns
     - pass
     - 39 cells (0.10%) against em, 2 new flip-flops on existing clock nets
   * - flight_rev11
     - pass
     - pass
     - 0.134 ns
     - pass
     - 0.08% against em_rev11, 0.18% against em; both modes pass
   * - em_rev12
     - pass
     - pass
     - 0.204 ns
     - pass, chain 7 at 237, every gate closed by its functional enable
     - -
   * - flight_rev12
     - pass
     - pass
     - 0.204 ns
     - pass, chain 7 at 237
     - 27 cells (0.08%) against em_rev12, tree unchanged; both modes pass

The own clock-pin slew check reads every clock-tree pin against the 1.2 ns
data limit; sign-off's ``clocks`` holds the flip-flops' clock pins to
150 ps (131 ps worst on ``em_rev12``).

Hand-off
--------

In the first call the hand-off views of the four steppings of releases 1.0
and 1.1 passed every read-back check. Those of ``em_rev12`` and
``flight_rev12`` passed the abstract, the abstract match against revision
1.1, the supply netlist and the timing models, and failed the written SDC
at every corner and mode:

.. code-block:: text

   CONSTRAINTS clk_core: reference u_mapport/map_valid$_DFF_PN0_/CLK, offsets max -5.469 ps min -4.948 ps,
     spread 2.202 ps over slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C          (em_rev12)
   CONSTRAINTS func fast_1p32V_m40C: 201 ports, 227 port slacks more than 1 ps apart, widest 2.20 ps
   CONSTRAINTS FAIL func fast_1p32V_m40C: the written SDC times differently

The joined SDC counts every port budget from one register per clock,
moved by the mean of its standoff from each corner's own reference
register (the register nearest the mean clock arrival). In releases 1.0
and 1.1 the best register's standoff varies by 0.14 ps over the corners;
in revision 1.2's gated tree no register of ``clk_core`` comes within
2.2 ps (1.8 ps on ``flight_rev12``), over the 1 ps that the check allows.
Commit 3f945c5 gives the two revision 1.2 steppings one SDC for each mode
and corner, the one written at that corner with its own reference
registers, and writes and checks each timing model with its corner's
functional SDC (integration notes, Hand-off views). Releases 1.0 and 1.1
keep one SDC a mode: their views from the second call equal those of the
first, but for the commit in ``README.txt`` and the date line of the
SPEF files.

Read-back of the second call:

.. list-table::
   :header-rows: 1

   * - stepping
     - abstract
     - supply netlist, instances
     - timing models, three corners
     - written SDC, widest port difference
   * - em
     - pass
     - pass, 144,031
     - within 10 ps
     - 0.15 ps
   * - flight
     - pass
     - pass, 144,065
     - within 10 ps
     - 0.30 ps
   * - em_rev11
     - pass
     - pass, 144,030
     - within 10 ps
     - 0.13 ps
   * - flight_rev11
     - pass
     - pass, 144,064
     - within 10 ps
     - 0.31 ps
   * - em_rev12
     - pass, and the same outline, 203 pins and 257 pin shapes as em_rev11
     - pass, 141,042
     - within 10 ps
     - 0.00 ps (one SDC a corner)
   * - flight_rev12
     - pass, and the same as flight_rev11
     - pass, 141,071
     - within 10 ps
     - 0.00 ps (one SDC a corner)

Flight ECO of revision 1.2 (first attempt)
------------------------------------------

The first attempt (one ``make signoff`` from an empty build folder on a
clean clone of 4ffc364, the sign-off runs as record runs taking turns) was
stopped by hand 3 h 50 min in. By then ``tgm`` had passed (also
``--release``), ``tgm-flight`` was running, and the second flight round of
revision 1.2 (``flight_rev12_1`` to ``flight_rev12``, hold margin 0) had
stopped in its third slew repair, after the hold repair:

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
listed at the limits, so the one net that the repairs count lies within
their 10% slew margin. The net that stops the resizer is a local net of
three pins within 7 um of each other (``sg13g2_a21o_1`` driving a
``nand3_1`` and an ``xnor2_1``) with no violation. Its global route after
the incremental reroute reaches one of its two loads, which is the kind of
route fault reported to OpenROAD as RSZ-0074 after incremental global
routing.

The third slew repair is there for the hold buffers (the script's comment:
hold buffers can drive long wires). In this round timing repair changed no
cell, so the call could only find what the second left. Commit df1be9b
runs it only when setup or hold repair changed a cell (master, place or a
new cell), and logs FLW-0971 otherwise. The rounds that took hold buffers
(``em_1``, ``flight_1``, ``flight_rev11_1``, ``em_rev12_1``,
``flight_rev12_1``) still run it. In the rounds that took none, the third
call in the attempt's logs resized nothing and added nothing, and this run
gave the same databases.

On the attempt's databases, ``signoff run ... --record`` by hand gave
SIGNOFF PASS for ``tgm-rev12`` and, on ``flight_rev12`` made again with the
fixed round in the development build, for ``tgm-rev12-flight``; those runs
wrote the revision 1.2 rows of ``runs/signoff.csv``, with the kit's extra
DRC rules included. The first attempt's ``tgm`` and ``tgm-flight``
``--record`` runs rewrote their rows byte for byte.

Revision 1.2 figures
--------------------

From ``report.json`` of this run. Setup is at the slow corner, hold at the
fast corner, power at the typical corner on the sustained workload.
Revision 1.1 is sign-off run 5's (equal here).

.. list-table::
   :header-rows: 1

   * - figure
     - ``em_rev11``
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
   * - lines, branches, mutants, control mutants
     - 99.3%, 98.8%, 30 of 30, 20 of 20
     - 99.3%, 98.7%, 30 of 30, 19 of 20
     - the same RTL and bench

The control mutant that survives is the lost reset of
``u_window.cell_valid`` (README, Open items).

Flight hold margin
------------------

The first flight round (``em`` to ``flight_1``) runs with the ECO
default hold margin of 30 ps. Its log in this run (the database that
sign-off runs 3 to 5 also signed off):

.. code-block:: text

   ECO start    setup slow +1.048, setup fast +2.910, hold slow +0.111, hold fast +0.011, slew misses 0, cap misses 0, fanout misses 0
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 25 nets.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO cells: 38164 at the start, added 26, resized 1, moved 0, removed 0, 27 changed (0.07 %)

Of the 26 cells, 24 come from the slew repair: 26 nets lie within the
round's 10% slew margin of the flight's 0.8 ns, though none is over it.
Two are hold buffers for the four endpoints under the 30 ps margin. A trial
of both flight rounds with a hold margin of 0 in the first (``make
eco-round`` from this run's ``em``, four threads, in a build folder of its
own, then ``make eco-checks``):

.. list-table::
   :header-rows: 1

   * - first round's hold margin
     - cells changed against em
     - hold, fast corner, after the first round
     - after the second round
   * - 30 ps (the flow's)
     - 31 (0.08%): 26 + 1 resized, then 4
     - +0.032 ns
     - +0.032 ns
   * - 0 (trial)
     - 29 (0.08%): 24 + 1 resized, then 4
     - +0.000 ns
     - +0.000 ns

With no margin the first round adds no hold buffer, and the wires of the
24 slew buffers leave the worst hold endpoint at +0.000 ns on the round's
own extraction. So the flight would not have been left almost unchanged:
the changes come from the slew margin, and the hold margin gives 32 ps
that a margin of 0 loses. The flight's scripts stay as they are (release
1.0). The trial's database was not signed off.

Bad inputs
----------

Run afterwards in the same clone and build folder. ``make
handoff-check-cases SIGNOFF_FLAGS=--release`` (abstract with a pin moved,
supply netlist with an SRAM array supply on ``VSS``, timing model, the two
written-SDC faults, and revision 1.2's abstract with a pin moved against
revision 1.1's) and ``make check-eco-cases`` (cells moved, a clock-tree
buffer moved, a buffer added on a clock net, a flight SDC with 40 ps of
hold uncertainty) exited 0, each check rejecting its case for the planted
fault:

.. code-block:: text

   ABSTRACT FAIL: 1 problems
   POWER_NETLIST FAIL: 1 differences
   TIMING_MODEL FAIL fast_1p32V_m40C: 340 problems, tolerance 10 ps
   CONSTRAINTS FAIL func slow_1p08V_125C: the written SDC times differently      (two cases)
   ABSTRACT_MATCH FAIL: 1 differences between .../em_rev11/tgm.lef and .../em_rev12/cases/tgm_pin_moved.lef
   CHANGES FAIL: 4.00 % of the cells changed, over 3.0 %
   CHANGES FAIL: clock-tree cell clkbuf_leaf_159_clk_core_regs was moved
   CHANGES FAIL: clock-tree cell eco_case_buffer was added, clock net clknet_leaf_333_clk_core_regs gained eco_case_buffer/A, ...
   FLIGHT_SDC FAIL: .../tests/cases/eco_flight_sdc_hold_40ps.sdc: clk_core hold uncertainty 0.040 ns, under 0.060, ...

A first call of ``make handoff-check-cases`` without ``SIGNOFF_FLAGS``
found the ``tgm`` sign-off key changed (the flags are part of it) and
started a ``--record`` run of ``tgm``, which empties its folder. It was
stopped by hand before it wrote ``runs/signoff.csv`` (the clone's copy is
unchanged), and the call above ran the ``tgm`` release run again first:
SIGNOFF PASS, 30 passed, every figure equal to the record, as in the first
call. The README now says that such a call takes the same flags.

Not checked
-----------

* The sign-off runs of this run are release runs. The kit's extra DRC
  rules rest on the ``--record`` runs on byte-equal databases, sign-off
  run 5's and the first attempt's.
* Run 5's own databases were not compared, only a rebuild of its commit
  made in the first attempt.
* The base flow of release 1.0, revision 1.1's synthesis and revision
  1.2's flow from synthesis were not rebuilt in this run (their inputs did
  not change since the first attempt, which built them from an empty
  folder and matched run 5's rebuild).
* The written-SDC faults of ``make handoff-check-cases`` are planted in
  ``em``'s joined SDC. The per-corner SDCs of revision 1.2 are read by the
  same check, which failed on revision 1.2's joined SDCs in the first call,
  but no fault is planted in a per-corner SDC.
* The ``tgm`` release run of the first call was lost to the mistaken call
  of ``make handoff-check-cases`` (Bad inputs); the figures and verdict
  above are those of its rerun, equal to the first call's as read before
  the loss.
