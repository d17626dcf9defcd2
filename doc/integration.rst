Integration notes for the terrain goodness map builder
======================================================

``tgm`` is a hard block of about 31,000 cells and six SRAM macros in IHP
SG13G2, routed flat on Metal1 to Metal5 with its supply grid on Metal5 and
TopMetal1. TopMetal2 is left to the chip. The block runs on two asynchronous
clocks, ``clk_core`` at 116 MHz and ``clk_apb`` at 50 MHz, and has full scan.
The ports and their rules are set out in the interface description, and the
design, floorplan and grid in the block specification.

The figures below come from sign-off run 5, which built release 1.0 and
revision 1.1 from a clean checkout in one ``make signoff``. They are the
engineering model's of release 1.0 unless another stepping is named.

Steppings
---------

Two steppings are delivered, the engineering model (``em``) and the flight
stepping (``flight``). The flight stepping is an ECO on the routed database
of the engineering model, made for the customer's radiation and aging
review. It adds, resizes or moves at most 3% of the cells, and clock buffers
may be resized. The RTL, macros, outline, pins, power grid and clock tree
structure stay as they are, so the two steppings can be exchanged without
touching the chip's floorplan or grid.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``em``
     - ``flight``
   * - hold uncertainty
     - 40 ps
     - 60 ps
   * - setup uncertainty
     - 0.26 ns
     - 0.26 ns
   * - data-net transition limit
     - 1.2 ns
     - 0.8 ns
   * - outline, pins, supply pins
     - as below
     - the same
   * - netlist, layout, parasitics, timing models
     - its own
     - its own
   * - setup slack, slow corner (sign-off run 5)
     - +1.050 ns
     - +1.098 ns
   * - hold slack, fast corner (sign-off run 5)
     - +0.031 ns
     - +0.032 ns
   * - cells changed against ``em``
     - -
     - 31 of 38,164 (0.08%)

Revision 1.1
------------

Revision 1.1 adds the configuration-taken interrupt (``IRQ_ENABLE[1]``,
``IRQ_STATUS[1]``) and reads 0x5447_4D02 from ``ID``. Its registers and their
rules are in the interface description, section Revision 1.1. The change
reached the signed-off layout as a functional ECO on the routed engineering
model of release 1.0, so both revisions share the outline, the pins, the
macros, the power grid and the clock tree's buffers, and the hand-off views
of one can replace the other's without touching the chip's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``em_rev11``
     - ``flight_rev11``
   * - start
     - ``em`` of release 1.0
     - ``em_rev11``, by the flight ECO unchanged
   * - RTL
     - release 1.0 with ``eco/rev_1_1_rtl.patch``
     - the same
   * - cells added by the change
     - 39 against ``em``: 37 of the change and 2 repair buffers
     - 30 added and 1 resized against ``em_rev11``, as in release 1.0
   * - chain 7
     - 237 flip-flops (235 in release 1.0)
     - 237
   * - setup slack, slow corner (sign-off run 5)
     - +1.049 ns
     - +1.098 ns
   * - hold slack, fast corner (sign-off run 5)
     - +0.031 ns
     - +0.032 ns

The differences at the ports are confined to APB: ``ID`` and the two
interrupt registers read differently, and ``apb_irq`` can rise for a taken
configuration once ``IRQ_ENABLE[1]`` is set. The new flip-flops sit in chain
7 between ``u_regs/irq_status`` and ``u_regs/irq_enable``, so a chip-level
scan pattern set must be regenerated for revision 1.1 from its own netlist
and chain description (``scan_chains.txt`` in the revision's results). The
hand-off views of revision 1.1 are in ``build/handoff/em_rev11/`` and
``build/handoff/flight_rev11/``.

Revision 1.2
------------

Revision 1.2 has revision 1.1's function, registers and ``ID`` and draws
less power: clock gates hold the idle register groups, and the clock tree is
built again for them. It is a new implementation from synthesis with the
floorplan, pins, macro placement, power grid and scan of release 1.0, so its
abstract has the outline and pins of revision 1.1's (the hand-off compares
the two), and the chip can take either without a change to its floorplan or
grid. Its netlist, layout, parasitics, timing models and scan chains are its
own, so a chip-level scan pattern set must be generated from its netlist and
chain description. The engineering model is ``em_rev12`` and the flight
stepping ``flight_rev12``, the flight ECO on it. The hand-off views
are in ``build/handoff/em_rev12/`` and ``build/handoff/flight_rev12/``.

Revision 1.2 was signed off in sign-off run 6 and then changed on its
routed database for its corrected constraints (hold between the clocks in
the ``shift`` mode and the reset paths, see Scan and Resets): two more
closure rounds put 120 delay cells on the crossings into ``clk_core`` and 6
on the first-stage reset pins of the synchronizers
(``runs/rev12_hold_resets.rst``). The hand-off views of both steppings were
written again on the changed databases. Figures from the sign-off runs on
the changed databases:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``em_rev12``
     - ``flight_rev12``
   * - start
     - synthesis of revision 1.1 with ``eco/rev_1_2_rtl.patch``
     - ``em_rev12``, by the flight ECO
   * - cells changed against the start
     - new implementation (26,534 synthesized cells)
     - 27 of 35,800 (0.08%), clock tree unchanged
   * - power, typical corner, sustained workload
     - 24.90 mW (revision 1.1: 39.08 mW)
     - 24.90 mW
   * - setup slack, slow corner
     - +0.093 ns (``rst_core_n`` fall path), core loop +0.312 ns
     - +0.094 ns
   * - hold slack, fast corner
     - +0.022 ns (``shift``), +0.047 ns (``func``)
     - +0.002 ns (``shift``), +0.033 ns (``func``)

Release 1.3
-----------

Release 1.3 is not delivered yet. Its base, ``em_rev12_spare``, has
revision 1.2's function, registers and ``ID`` and the outline and pins of
revision 1.1 (the hand-off compares its abstract with ``em_rev11``'s). It
carries 41 clusters of spare cells (966 cells) and a revision field whose
eight bits each come from a pair of tie cells, so that a change found after
the base masks are made needs only new metal and via masks. Revision 1.3,
``em_rev13``, is such a change: it adds ``IRQ_STATUS[2]`` and
``IRQ_ENABLE[2]`` (points dropped) and reads 0x5447_4D03 from ``ID``, and
its sign-off holds the base's cells, places, clock tree, pins and outline
unchanged. ``flight_rev13`` is the flight ECO on it.

For the chip, the base differs from revision 1.2 in three ways:

* The 78 spare flip-flops are in the scan chains, so the chain lengths
  differ from revision 1.2's, and a pattern set must use the base's chain
  description. No chain ends on a spare flip-flop.
* The spare flip-flops are clocked only in shift (their clock gates open on
  ``scan_en``), so they draw no clock power in function mode. The gates'
  own clock pins are on the tree.
* A metal-only revision keeps every base layer, so the base's netlist,
  chains and timing models change only where the revision connects spare
  cells. Its hand-off views are written again in full.

Hand-off views
--------------

``make handoff`` writes the views of each stepping into
``build/handoff/em/``, ``build/handoff/flight/``, ``build/handoff/em_rev11/``,
``build/handoff/flight_rev11/``, ``build/handoff/em_rev12/`` and
``build/handoff/flight_rev12/``. Each folder holds the
files below and a ``README.txt`` that names the commit, the routed database
and the sign-off configuration it was made from, with the results of the
read-back checks.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - file
     - contents
   * - ``tgm.gds``
     - routed layout with the SRAM layouts merged in
   * - ``tgm.lef``
     - abstract with the outline, signal pins, supply pins on TopMetal1, and
       Metal1 to TopMetal1 blocked over the whole die
   * - ``tgm.v``
     - netlist without supply pins and without filler cells, for timing and
       simulation
   * - ``tgm_pwr.v``
     - netlist of every instance with its supply pins
   * - ``tgm_slow_1p08V_125C.spef``, ``tgm_typ_1p20V_25C.spef``,
       ``tgm_fast_1p32V_m40C.spef``
     - parasitics of the sign-off extraction at each corner
   * - ``tgm_slow_1p08V_125C.lib``, ``tgm_typ_1p20V_25C.lib``,
       ``tgm_fast_1p32V_m40C.lib``
     - timing models of the functional mode
   * - ``tgm_func.sdc``, ``tgm_shift.sdc``; for revision 1.2
       ``tgm_func_CORNER.sdc`` and ``tgm_shift_CORNER.sdc`` at each corner
     - constraints of the two modes, with propagated clocks
   * - ``README.txt``
     - file list, origin and read-back results

The views are read back before the folder is written. The abstract is
compared with the routed database and the GDS by outline and pins. The
netlist with supplies is compared with the routed database instance by
instance: every instance of the layout must be in it under the same master,
with each supply pin on ``VDD`` or ``VSS`` as in the layout (``VDD!`` and
``VDDARRAY!`` of the SRAMs on ``VDD``, ``VSS!`` on ``VSS``), and ``VDD`` and
``VSS`` must be ports of the module. Each timing model and each SDC is timed
against the block's own constraints, as described below.

The sign-off extraction is a single nominal one, because the kit's
extraction rules are nominal only. The slow SPEF has its capacitance scaled
by 1.12 and the fast SPEF by 0.88.

Each timing model is written in a session of its own from the written
functional constraints with ``set_driving_cell`` and ``set_load`` taken out,
because the model would otherwise count the clock port's driver into every
arc. The models have no OCV derates, and their setup and hold arcs are
single values for an ideal input transition. ``VDD`` and ``VSS`` appear as
pins without arcs. The arcs of ``rst_core_n`` and ``rst_apb_n`` count from
the clock pins, while the block bounds each reset from its pin (see
Resets). Each reset has arcs to its own clock only, because the models are
written without the clear arcs, and the fall of ``rst_core_n`` through the
clear of its synchronizer to ``clk_apb`` is bounded inside the block. No model of the shift mode is written, so shift timing at chip
level needs the netlist, the SPEF and the shift SDC.

The SDC files are plain SDC and need no tool library. The functional SDCs of
revision 1.2 and later carry one OpenSTA setting
(``sta_preset_clear_arcs_enabled``), which turns on the timer's clear arcs. The SDC disables them again on every register but the
second stage of the core reset synchronizer, so that the fall of
``rst_core_n`` is timed to the register side through that clear. Another
timer needs its own setting for the same path. The block's own
constraints count each port budget from the mean clock arrival at the
registers of its clock, through the register nearest that mean at the corner
being timed, so the register differs from corner to corner. An input's
arrival counts forward from that register's clock pin (its late arrival in
max paths, its early one in min paths) and an output's required time back
from it. A written SDC must name one register for every corner, so each mode
is first written at each corner in a session of its own, and the register
clock arrivals are read there too. For each clock the register is then
chosen whose arrival stands off the per-corner reference registers by the
most nearly equal amount at all three corners, and every budget is moved by
the mean of that standoff: input delays become shorter and output delays
longer by it. The header of each SDC names the register, its standoff and
its spread. The delays in the written SDC are therefore the budgets of the
interface tables plus or minus a few picoseconds, as in this example from
the engineering model of sign-off run 5 (the same as in run 4).

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 16 14

   * - clock
     - reference register
     - standoff max
     - standoff min
     - spread
   * - ``clk_core``
     - ``u_intake/entry[4]$_DFFE_PP_``
     - +4.150 ps
     - +3.755 ps
     - 0.143 ps
   * - ``clk_apb``
     - ``u_regs/tilt_limit[6]$_DFF_PN0_``
     - -1.113 ps
     - -1.006 ps
     - 0.142 ps

The ``pt_valid`` input, with a 3.45 ns budget, then carries
``set_input_delay 3.445850 -max``. The written SDC gives the block's own
port timing at the slow, typical and fast corners to within the spread. The
hand-off check compares every port's setup and hold slack and the worst
slacks with those of the block's own constraints at each corner and mode,
and allows 1 ps. The flight folder's SDC carries the flight stepping's hold
uncertainty and transition limit.

Revision 1.2's gated tree moves the registers' clock arrivals apart from one
corner to the next: on ``em_rev12`` the best common register for
``clk_core`` (``u_mapport/map_valid$_DFF_PN0_``) has a spread of 2.202 ps,
over the 1 ps that the check allows, and sign-off run 6 failed the check of
the joined SDC at every corner and mode of both revision 1.2 steppings. Their
folders therefore hold one SDC for each mode and corner, each the one
written at that corner with that corner's own reference registers, and the
timing model of a corner is written and checked with that corner's
functional SDC. A chip timing run of revision 1.2 reads the SDC of the
corner it times.

Outline and pins
----------------

The outline is fixed since RTL freeze, and both steppings share it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - value
   * - die (outline of the abstract)
     - 2,130.24 x 1,341.90 um
   * - core
     - 2,110.08 x 1,319.22 um, from (10.08, 11.34) um
   * - signal layers
     - Metal1 to Metal5
   * - supply layers
     - Metal5 and TopMetal1

Signal pins lie on two edges only, in the order of the pin order file
(``flow/pin_order.cfg``). A bus is placed from the bit written first, so
``pt_data[47]`` is the westmost bit of its bus. Each edge's pins are spread
evenly over its span on the layer's tracks. The spans below were read from
the abstract written on route trial 6, and the pins have not moved since.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 30 36

   * - edge
     - layer
     - pins
     - order
     - span
   * - north
     - Metal4
     - 97
     - west to east: point port, then map port
     - x = 709.4 to 1,420.3 um, between the two accumulator banks
   * - west
     - Metal3
     - 104
     - north to south: APB, ``rst_apb_n``, ``clk_apb``, ``clk_core``,
       ``rst_core_n``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - y = 724.5 down to 215.0 um, between bank 0 and the map macros

The east and south edges have no signal pins. Every data port is registered
next to its pin.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk_core``
     - 8.62 ns (116 MHz)
     - 40 ns
     - point and map ports, accumulator, sweep, solver, merge
   * - ``clk_apb``
     - 20 ns (50 MHz)
     - 40 ns
     - APB registers

In ``func`` the two clocks are asynchronous, and every crossing between
them is synchronized inside the block. In ``shift`` both clocks run at 40 ns
and are timed together. The block was closed with a setup uncertainty of
0.26 ns and 5% OCV at the slow and fast corners, with ``sg13g2_buf_8``
driving each clock pin, ``sg13g2_buf_2`` driving every other input and
20 fF on every output.

A port budget is the part of the cycle that the chip's side may use. It is
counted from the mean arrival of the clock at the block's registers, with a
minimum delay of 0 ns. For example, at the slow corner ``clk_core`` reaches
the registers on average 1.780 ns after the clock pin. A point-port input
must then be stable at its pin 1.780 + 3.45 = 5.230 ns after the clock edge
at ``clk_core``, and must not change before 1.780 ns.

.. list-table::
   :header-rows: 1
   :widths: 15 35 25 25

   * - interface
     - ports
     - ``func``, in and out
     - ``shift``, in and out
   * - point
     - ``pt_*``
     - 3.45 ns
     - 12 ns
   * - map
     - ``map_*``
     - 4.3 ns
     - 12 ns
   * - APB
     - ``apb_*``
     - 9 ns
     - 12 ns
   * - scan
     - ``scan_*``
     - 3.45 ns
     - 12 ns

``scan_in[7]`` and ``scan_out[7]`` are timed against ``clk_apb`` and the
other scan ports against ``clk_core``. In ``shift``, ``scan_en`` is timed
against both clocks. The map port answers a request within 5 cycles, and
the interface description gives the exact latencies.

Sign-off run 3 measured the following mean clock arrivals at the registers
of the engineering model, the same in both modes. The register skew over the
whole tree was 0.442 ns, and the port registers stood at most 0.238 ns from
the mean (``clk_core`` in
``shift`` at the slow corner).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk_core``
     - 1.780
     - 1.120
     - 0.754
   * - ``clk_apb``
     - 0.853
     - 0.535
     - 0.359

The worst slacks of the engineering model were these.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - mode
     - setup, slow corner
     - hold, fast corner
   * - ``func``
     - +1.050 ns
     - +0.031 ns
   * - ``shift``
     - +19.408 ns
     - +0.031 ns

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low and may be asserted
asynchronously at any time, alone or together, with no order between them.
Each is released through a two-stage synchronizer in its own domain, so the
chip needs no release timing. In revision 1.2 and later the block bounds
the paths that decide at which clock edge a reset takes effect: an edge at
the clock pin at least 2 ns after the reset pin changes takes the change,
and an edge ahead of it never does. These are the release into the first
stage of each synchronizer and the fall of ``rst_core_n`` through the clear
of its synchronizer to the register side, and the interface description
counts its edges with them. Every other path from a reset pin is bounded
to one period of its clock. Releases 1.0 and 1.1 bound every reset path to
one period of its clock with the clock latency left out and no removal
check, so their sign-off does not hold them to the edge counts of the
interface description.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum low
     - first transfer after release
   * - ``rst_apb_n``
     - 100 ns
     - ``apb_pready`` rises at the third ``clk_apb`` edge after the release,
       or the fourth when the release comes less than 2 ns before the
       first edge
   * - ``rst_core_n``
     - 100 ns
     - ``map_req_ready`` rises at the third ``clk_core`` edge, or the
       fourth when the release comes less than 2 ns before the first edge.
       ``pt_ready`` rises at the 516th or 517th edge, after the grid
       is cleared and the configuration taken.

The 100 ns minimum comes from a core reset that cuts a configuration
transfer, which needs more than 62.8 ns. The interface description derives
it.

Scan
----

Scan is full scan with eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
The chains are stitched by position after placement, so their lengths and
order come from the flow. The table gives them for sign-off run 3, which has
4,662 scan flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chain
     - clock
     - length
   * - 0, 2, 4, 6
     - ``clk_core``
     - 632
   * - 1, 3, 5
     - ``clk_core``
     - 633
   * - 7
     - ``clk_apb``
     - 235, and 237 in revision 1.1

The flow's scan report (``scan_chains.txt`` among the flow reports) lists
each chain from ``scan_in`` to ``scan_out``, and the netlist holds the same
order. No chain changes clock, and every chain ends on a flip-flop that the
functional reset clears, so ``scan_out`` is known after reset.

For shift, ``scan_mode`` and ``scan_en`` are high, both clocks run at 40 ns
(25 MHz) and both resets are held high. Scan mode bypasses the reset
synchronizers, so a reset pin held low keeps its flip-flops cleared.
``scan_en`` also opens every clock gate. Capture uses the functional data
paths, which are timed at the shift clock in the ``shift`` mode because
``scan_en`` is left free there. The longest chain takes 633 cycles, about
25.3 us at 40 ns. In functional operation ``scan_mode`` and ``scan_en``
must be tied low, and ``scan_in`` is then ignored.

A capture may pulse both clocks in revision 1.2 and later. In the ``shift``
mode the crossings between ``clk_apb`` and ``clk_core`` are paths between
synchronous clocks, so their hold is timed there like any other path, and
they keep the functional bound of one period on their setup. In releases
1.0 and 1.1 the ``shift`` constraints keep the functional mode's hold
exceptions on the crossings, so their sign-off has no hold check between
the clocks. A capture on those steppings must pulse one of the two clocks
only, or the patterns must mask the registers that a crossing reaches (the
first synchronizer stages, the core's copies of the configuration holding
register and the register side's copies of the status holding register).

Supply
------

The block's supply pins are its TopMetal1 straps, which run north to south
over the full core height. The positions below are in die coordinates and
were read from the feed points of sign-off run 3.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - net
     - width
     - straps
     - centres (k = 0 to 27)
     - pitch
   * - ``VSS``
     - 4.0 um
     - 28
     - x = 30.08 + 75.6 k um
     - 75.6 um a pair
   * - ``VDD``
     - 4.0 um
     - 28
     - x = 67.88 + 75.6 k um
     - 75.6 um a pair

Nothing of the block is on TopMetal2. The abstract blocks Metal1 to
TopMetal1 over the whole die, so the chip may route over the block on
TopMetal2 only, and it reaches the supply pins from there through TopVia2.
Every strap of the block is under 5 um wide, so the kit's TopMetal2 spacing
rule for wide lines (TM2.bR) concerns only the chip's own shapes over it.

Until the chip's grid is drawn, we assume that the chip feeds the block
from east-west TopMetal2 straps. The IR-drop figure rests on the feed points
below, one at every crossing of a chip strap with a TopMetal1 strap of the
same net.

.. list-table::
   :header-rows: 1
   :widths: 12 34 20 34

   * - net
     - chip strap, above the core's lower edge
     - straps over the block
     - feed points
   * - ``VDD``
     - 60 um, then every 200 um
     - 7
     - 196
   * - ``VSS``
     - 160 um, then every 200 um
     - 6
     - 168

The specification's limit is 3% of static IR drop per rail at the cells, and
the drops of the chip's network and of the block's grid add there. The
block specification gives the block 1.5%, from its TopMetal1 pins to the
cell rails, and leaves the other 1.5% to the chip down to those pins. With
the feed points above, sign-off run 3 measured a static
drop of 0.042% (0.508 mV) on ``VDD`` and 0.038% (0.453 mV) on ``VSS``.

About 100 pF of decap cells are placed before detailed routing, in the rows
with the highest static drop. Both steppings have 2,998 decap cells
(36,586 um2, 1.3% of the core), almost all in the logic between the banks.
The capacitance is an estimate from the cells' gate area.

Power
-----

Sign-off run 3 took the activity of the testbench's
sustained workload (836 us of functional operation) and gave the power
below at the typical corner. The activity comes from a simulation without
cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - part
     - mW
   * - total
     - 39.07
   * - internal
     - 30.15
   * - switching
     - 8.90
   * - leakage
     - 0.012
   * - of the total, clock tree
     - 11.08
   * - of the total, SRAM macros
     - 5.99

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - standard cells
     - SRAM macros
     - extraction
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - capacitance x 1.12
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - capacitance x 0.88

The kit's fast SRAM views are at -55 C and are used with the standard
cells' -40 C views. Setup and hold are signed off at the slow and fast
corners, and the typical corner gives power and the clock-pin slew. Timing
models are written for all three.

The SRAM timing and power come from the kit's Liberty views, so every macro
path, the macro power and the total power are estimates. The IR-drop figure
rests on the assumed chip feed points, and the decap capacitance is an
estimate.

Open items
----------

* The SRAM timing and power come from the kit's Liberty views, so the
  macro paths and the power are estimates.
* The IR-drop figure assumes the chip's TopMetal2 straps given above. The
  chip must recheck its own share with its real straps.
* No timing model is written for the shift mode.
