Sign-off run 3: both steppings from a clean checkout
=====================================================

Sign-off run 3 built the engineering-model stepping (``em``) and the flight
stepping (``flight``) from a clean clone of the repository, with ``build/``
linked to an empty folder. The base flow repeated route trial 7 exactly (the
same final netlist and DEF, byte for byte), and two ECO rounds on the sign-off
extraction closed it into ``em``. The flight stepping is two more rounds on
``em`` under its own constraints.

.. code-block:: text

   make gds                      base to GDS, 21 min 41 s at 8 threads
   make signoff                  em (two rounds), sign-off, own checks,
                                 flight (two rounds), sign-off, own checks,
                                 hand-off views
   signoff run signoff/tgm.toml --release --out build/signoff-release/tgm
   signoff run signoff/tgm_flight.toml --release --out build/signoff-release/tgm-flight

The first ``make signoff`` found two faults, both fixed before the one whose
figures are given here. The crossing search failed in the shift mode, where
``scan_en`` is now free and the bypassed reset synchronizers let both resets
reach data pins (861 crossings). The tester holds both resets high in scan,
so they are listed as static in that mode. The single flight round then left
four data pins at 1.06 ns against its 0.8 ns limit, so the flight stepping
takes a second round, as ``em`` does. The second ``make signoff`` reused the
base and ``em`` databases of the first, which its file targets found up to
date.

The sign-off command ran in the clone, which has no locked limits beside it,
so its ``lock`` check was not applicable there. ``signoff lock`` in the work
tree passed on the same commit.

Engineering model
-----------------

.. code-block:: text

   SIGNOFF PASS tgm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tgm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults    (--release)

The closure rounds on the base:

.. code-block:: text

   ECO start    setup slow +1.055, setup fast +2.909, hold slow +0.031, hold fast +0.002, slew misses 0, cap misses 1, fanout misses 0
   ECO final    setup slow +1.048, setup fast +2.910, hold slow +0.131, hold fast +0.032, slew misses 4, cap misses 0, fanout misses 0
   ECO start    setup slow +1.048, setup fast +2.910, hold slow +0.131, hold fast +0.032, slew misses 4, cap misses 0, fanout misses 0
   ECO final    setup slow +1.048, setup fast +2.910, hold slow +0.131, hold fast +0.031, slew misses 0, cap misses 0, fanout misses 0

The first round buffered the map SRAM output ``A_DOUT[19]`` (76 fF against
its 64 fF limit) and took hold to 50 ps at the fast corner with 4 hold
buffers. Its 21 added and 15 resized cells had no extracted wires while it
repaired, and four map SRAM inputs came out over their 0.595 ns limit. The
second round repaired them with 10 buffers.

Worst paths on the sign-off extraction (``scripts/timing_report.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - mode, corner
     - slack, ns
     - path
     - where the time goes
   * - func, slow, setup
     - +1.050
     - ``map_rsp_ready`` to ``u_mapport/map_rsp_data[31]`` D
     - 4.30 ns of port budget from the mean clock arrival (1.87 ns), then
       2.44 ns of response-store select logic with two repair buffers
   * - func, fast, setup
     - +2.909
     - ``map_rsp_ready`` to ``u_mapport/map_rsp_data[7]`` D
     - the same port path
   * - func, slow, hold
     - +0.131
     - ``u_accum/g_bank[1].newer_word1[30]`` to ``u_acc_b1_w1`` ``B_DIN[30]``
     - the accumulate loop's write data against the macro's hold
   * - func, fast, hold
     - +0.031
     - ``u_accum/write_address[0]`` to ``u_acc_b0_w0`` ``B_ADDR[0]``
     - the write address against the macro's hold, B_CLK 0.04 ns early
   * - shift, slow, setup
     - +19.408
     - ``scan_en`` to ``u_solver/g_unit[0].u_mac/u_pipe_gate/u_cell`` SCE
     - 12 ns of port budget and about 5 ns through the enable's buffer tree
   * - shift, fast, setup
     - +24.512
     - the same clock-gate enable
     -
   * - shift, slow and fast, hold
     - +0.131, +0.031
     - as in func
     -

The worst ``scan_en`` arrival in the shift mode is 18.83 ns at the slow corner
(12 ns of budget included), at ``u_regs/u_decay_gate/u_cell/SCE``, with
21.01 ns of slack.

Flight stepping
---------------

.. code-block:: text

   SIGNOFF PASS tgm-flight: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS tgm-flight: 30 passed; not applicable: lock, rebuilt, levels, faults    (--release)

Both rounds on ``em`` under the flight constraints (60 ps hold uncertainty,
0.8 ns transition):

.. code-block:: text

   ECO start    setup slow +1.048, setup fast +2.910, hold slow +0.111, hold fast +0.011, slew misses 0, cap misses 0, fanout misses 0
   ECO final    setup slow +1.097, setup fast +2.927, hold slow +0.111, hold fast +0.032, slew misses 4, cap misses 0, fanout misses 0
   ECO start    setup slow +1.097, setup fast +2.927, hold slow +0.111, hold fast +0.032, slew misses 4, cap misses 0, fanout misses 0
   ECO final    setup slow +1.096, setup fast +2.927, hold slow +0.110, hold fast +0.032, slew misses 0, cap misses 0, fanout misses 0
   changes: 38164 cells at the start, 30 added, 0 removed, 1 resized (0 of them moved), 0 moved
   changes: 31 cells changed, 0.08 % against a limit of 3.0 %
   changes: 6 macros, 926 clock nets and 1154 clock-tree cells compared
   CHANGES PASS: 0.08 % of the cells changed, clock tree unchanged

The closure rounds had left every hold endpoint of ``em`` at 20 ps or more
and every data pin under 0.8 ns, so under the flight constraints nothing
failed at the start (hold +0.011 ns at the fast corner). The first round
still added 26 cells: 24 buffers and one resize on 25 nets whose
transition lay within the round's 10% slew margin of 0.8 ns (26 nets), and
2 hold buffers for four endpoints under its 30 ps hold margin. Their wires
put four data pins over 0.8 ns again, which the second round repaired with
four buffers. (Corrected after sign-off run 6: this record had put all 26
cells down to the hold margin. The round's log and a trial with no hold
margin are in ``runs/signoff_run_6.rst``, Flight hold margin.) No start cell moved, and the macros, pins, grid and clock tree are
those of ``em`` (sign-off's ``frozen`` check against the ``em`` database).

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - mode, corner
     - slack, ns
     - worst path
   * - func, slow, setup
     - +1.098
     - ``map_req_valid`` to ``u_mapport/request[10]`` D
   * - func, fast, hold
     - +0.032
     - ``u_accum/g_bank[0].older_word0[11]`` to ``u_acc_b0_w0`` ``B_DIN[11]``
   * - shift, slow, setup
     - +19.410
     - ``scan_en`` to ``u_solver/g_unit[0].u_mac/u_pipe_gate/u_cell`` SCE
   * - shift, fast, hold
     - +0.032
     - as in func

Sign-off's ``frozen`` check found no change to logic structure, clock tree,
placement, ports, pins, pin order, outline or the TopMetal1 grid against
``em`` (30 cells added, 1 resized, 110 nets rerouted). Own checks on the
flight database: four-state reset, the final check (utilisation 54.1%, aspect
1.599, 704 hold buffers, 1.90% of the cell area), clock-pin slew (worst
0.135 ns at typical), scan shift through all eight chains, the change count
and the flight SDC check all passed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off run 2 (route trial 2)
     - sign-off run 3, em
   * - verdict
     - open: electrical
     - SIGNOFF PASS
   * - setup slack, func, slow
     - +0.688 ns
     - +1.050 ns
   * - hold slack, worst corner
     - +0.023 ns (fast)
     - +0.031 ns (fast)
   * - shift mode
     - ``scan_en`` held, its tree untimed
     - ``scan_en`` timed, +19.408 ns setup
   * - slew over the limit
     - 9 pins, worst 0.895 ns against 0.595 ns
     - none
   * - capacitance over the limit
     - none
     - none
   * - pins over 0.8 ns (slow), hold endpoints under 20 ps (fast)
     - not measured
     - 0 and 0
   * - utilisation, cell area, aspect
     - 54.02%, 600,864 um2, 1.599
     - 54.12%, 603,620 um2, 1.599
   * - placed cells, synthesized cells
     - 37,913, 29,928
     - 38,158, 29,928
   * - hold buffers (``make check-final``)
     - 0.59% (route trial 1)
     - 702 cells, 11,463 um2, 1.90%
   * - decap cells
     - none
     - 2,998, 36,586 um2, about 100 pF
   * - clock latency, register skew, port skew, clock-pin slew (typ)
     - 1.76, 0.66, 0.40 ns, 134 ps
     - 1.78, 0.44, 0.24 ns, 94 ps
   * - power, static IR drop
     - 40.6 mW, 0.045%
     - 39.07 mW, 0.042%
   * - DRC, LVS, router markers, antennas
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The clock figures above are sign-off's. The flow's own clock report at
global route (``5_1_grt_clocks.rpt``, estimated wires) gives the register
arrivals as 1.715 to 2.148 ns (mean 1.898) at the slow corner and 0.711 to
0.888 ns (mean 0.790) at the fast one, the SRAM A_CLK pins 0.43 to 0.45 ns
early and the B_CLK pins 0.07 to 0.14 ns early at the slow corner, and the
156 port registers within 0.037 ns of the mean.

Own checks on em: four-state reset on the RTL, the synthesized and the final
netlist, the final check (utilisation, aspect, hold buffers, pin order,
TopMetal2), clock-pin slew in both modes (worst 0.134 ns at typical), and the
scan shift through all eight chains on the final netlist all passed.

Hand-off
--------

``make handoff`` wrote every view of both steppings. On the engineering
model the abstract matched the routed database and every Liberty arc came
within 10 ps of the block's own timing at all three corners, but the
written SDC check failed: the written file counts the port budgets from the
register nearest the mean clock arrival, and setup slack moved by up to
1.59 ps against the check's 1 ps.

.. code-block:: text

   CONSTRAINTS func slow_1p08V_125C worst setup slack: project 1.0498 ns, written 1.0482 ns, -1.59 ps apart
   CONSTRAINTS func fast_1p32V_m40C worst setup slack: project 2.9090 ns, written 2.9102 ns, 1.26 ps apart
   CONSTRAINTS func slow_1p08V_125C worst hold slack: project 0.1311 ns, written 0.1311 ns, 0.00 ps apart

The flight stepping gave the same picture: abstract and Liberty checks
passed, and the written SDC moved setup slack by 1.58 ps at both corners in
both modes, with hold unchanged. Each stepping's folder holds its twelve
views, but no ``README.txt``, which ``make handoff`` writes only after every
check has passed.

Not checked: power and IR drop at corners other than typical, and the SRAM
timing and power beyond the kit's Liberty views. The hand-off views of both
steppings were written and read back by ``make handoff`` (see the hand-off
section of the integration notes); their checks compare the abstract by pins
and outline only.
