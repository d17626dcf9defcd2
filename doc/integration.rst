Integration notes for the terrain goodness map builder
======================================================

``tgm`` is a hard block of about 31,000 cells and six SRAM macros, routed
flat on Metal1 to Metal5 with its supply grid on Metal5 and TopMetal1. Its
outline is about 2,116 by 1,334 um (a core of 2,096.16 by 1,311.66 um with a
margin of 10.08 um at the sides and 11.34 um at top and bottom) and is fixed
at RTL freeze. It runs on two asynchronous clocks, ``clk_core`` at 116 MHz and
``clk_apb`` at 50 MHz. The ports and registers are described in the
interface description, and the design and its floorplan in the block
specification.

Views
-----

Two steppings are delivered from the same RTL, each as the set of views
below. ``make handoff`` builds both and puts them in
``build/handoff/engineering/`` and ``build/handoff/flight/``.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - view
     - file
     - contents
   * - layout
     - ``tgm.gds``
     - the routed block, with the SRAM macros' layout merged in
   * - abstract
     - ``tgm.lef``
     - outline, signal pins, supply pins on TopMetal1, and obstructions on
       the layers the block uses
   * - timing models
     - ``tgm_slow.lib``, ``tgm_typ.lib``, ``tgm_fast.lib``
     - the kit's slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
       (1.32 V) corners of the routed block
   * - netlist
     - ``tgm.v``
     - the routed netlist with scan chains, clock tree and repair buffers
   * - parasitics
     - ``tgm.spef``
     - extracted from the routed block
   * - constraints
     - ``tgm_func.sdc``, ``tgm_shift.sdc``
     - the functional and scan shift modes that the block is closed against

The kit's fast models are at -40 C for the standard cells and -55 C for the
SRAM macros, and the fast corner combines them as the kit gives them. The
abstract and the pin positions are the same for both steppings.

Pins
----

Signal pins lie on two edges only. The north edge carries the point and map
ports on Metal4, from west to east in the order of ``flow/pin_order.cfg``,
which follows the stream switch's pin order. They are spread evenly over the
gap of about 705 um between the two accumulator banks. The west edge carries
the APB port, the clocks and resets, and the scan ports on Metal3, from north
to south in the order of the same file, spread over about 507 um between
bank 0 and the map macros. The exact positions are in the abstract.
The east and south edges have no signal pins.

Every port that switches is registered next to its pin, so each interface
sees one flip-flop and a short wire inside the block.

Power
-----

``VDD`` and ``VSS`` are the TopMetal1 straps of the block's grid. They run
north to south over the whole core height, 4.0 um wide, one pair every
75.6 um, so about 27 pairs cross the block. The block draws nothing on
TopMetal2, which belongs to the chip. The chip feeds the block with its own
TopMetal2 straps running east to west over it, with vias down to the
TopMetal1 straps at every crossing. Chip signal routing over the block is
limited to TopMetal2, and the chip's own straps must keep the kit's
TopMetal2 spacing rules (TM2.bR) among themselves.

Static IR drop must stay within 3% per rail at the cells. The block's
grid takes 1.5%, from its TopMetal1 pins to the cell rails, and the chip's
network down to those pins may take the other 1.5%. The block's figure comes
from its sign-off run with the activity of its bench workload.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - clock
     - functional
     - scan shift
     - notes
   * - ``clk_core``
     - 8.62 ns (116 MHz)
     - 40 ns
     - everything but the registers
   * - ``clk_apb``
     - 20 ns (50 MHz)
     - 40 ns
     - registers, asynchronous to ``clk_core``

The block was closed with a setup uncertainty of 0.26 ns, a hold uncertainty
of 40 ps (60 ps in the flight stepping) and 5% on-chip variation, at the slow
and fast corners. Each clock has its own tree inside the block, and the
timing models give its insertion delay. The crossings between the two clocks
are synchronized inside the block and need nothing from the chip.

The port budgets below are the delays that the chip's side may use. They are
counted from the mean arrival of the clock at the block's registers, with a
minimum of 0 ns, so the chip should compare them against the insertion delay
in the timing models when it balances its clocks. Inputs were closed with an
``sg13g2_buf_2`` driving each input and ``sg13g2_buf_8`` driving each clock,
and with 20 fF on each output. Data-net transition is at most 1.2 ns (0.8 ns
in the flight stepping).

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - interface
     - ports
     - functional, in and out
     - shift, in and out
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

The map port answers within 5 cycles, and the interface description gives
the exact latencies and the handshake rules.

Resets and scan
---------------

``rst_core_n`` and ``rst_apb_n`` are active low and may be asserted
asynchronously, alone or together, for at least 100 ns. Each is released
through a synchronizer inside the block, so the chip needs no release
timing. The constraints bound the path from each reset pin to its
synchronizer to one period of its clock. No order between the two resets is
required.

Scan is full scan with eight chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 shift on ``clk_core`` and chain 7 on ``clk_apb``. For shift,
``scan_mode`` and ``scan_en`` are high, both clocks run at 40 ns (25 MHz)
and both resets are held high, because scan mode bypasses the reset
synchronizers and the reset pins then clear the flip-flops directly. In
functional operation ``scan_mode`` and ``scan_en`` must be tied low. Only the
functional and shift modes are analysed. Capture uses the functional data
paths, which close at 8.62 ns, so a capture at the shift clock has margin on
them.

Steppings
---------

The engineering-model stepping is the block as built. The flight stepping is
an ECO on its routed database that raises the hold uncertainty to 60 ps and
cuts the data-net transition limit to 0.8 ns, with the setup uncertainty
unchanged. It adds, resizes or moves at most 3% of the cells, and the RTL,
macros, pins, power grid and clock tree structure are unchanged, although
clock buffers may be resized. The two steppings can therefore be exchanged
in the chip without touching its floorplan or its grid, but their netlists,
parasitics, timing models and layout differ.

Status
------

Sign-off is open at this stage. Neither stepping has yet passed the sign-off
run, so no figure from it is given here. Each open item stands in
``signoff/pending`` with its figure until the run passes, and views handed
over before then are for floorplanning and early timing only.
