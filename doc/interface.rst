Interface of the terrain goodness map builder
=============================================

The block ``tgm`` takes rover-frame range points from the depth engine, one
per cycle, and gives the path planner a 32 by 32 map of terrain goodness.
Everything the planner, the depth engine and the navigation software can see
is described here: the ports, the registers, the transfer rules and what
happens where two requests meet on one address or resource. The internal
operation is in the block specification.

Ports
-----

All data ports are registered next to their pins. Inputs are sampled on the
rising edge of their clock and outputs change only after it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 116 MHz (8.62 ns) in functional mode, 25 MHz in shift
   * - ``clk_apb``
     - in
     - 1
     -
     - register clock, 50 MHz (20 ns) in functional mode, 25 MHz in shift
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - register reset, active low, asserted asynchronously
   * - ``pt_valid``
     - in
     - 1
     - clk_core
     - a point is offered
   * - ``pt_last``
     - in
     - 1
     - clk_core
     - the point offered is the last of its frame
   * - ``pt_data``
     - in
     - 48
     - clk_core
     - ``{z, y, x}``, three signed 16-bit coordinates in millimetres
   * - ``pt_ready``
     - out
     - 1
     - clk_core
     - the block takes the point offered in this cycle
   * - ``map_req_valid``
     - in
     - 1
     - clk_core
     - a map read is requested
   * - ``map_req_addr``
     - in
     - 10
     - clk_core
     - cell index ``{row, column}``
   * - ``map_req_ready``
     - out
     - 1
     - clk_core
     - the block takes the request offered in this cycle
   * - ``map_rsp_valid``
     - out
     - 1
     - clk_core
     - a response is offered
   * - ``map_rsp_data``
     - out
     - 32
     - clk_core
     - the map cell, in the format below
   * - ``map_rsp_ready``
     - in
     - 1
     - clk_core
     - the planner takes the response offered in this cycle
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - clk_apb
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - clk_apb
     - read data
   * - ``apb_pready``
     - out
     - 1
     - clk_apb
     - low while ``rst_apb_n`` is asserted, high otherwise
   * - ``apb_pslverr``
     - out
     - 1
     - clk_apb
     - error response to an unmapped address
   * - ``apb_irq``
     - out
     - 1
     - clk_apb
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: reset synchronizers bypassed, clock gates under ``scan_en``
   * - ``scan_en``
     - in
     - 1
     - static
     - shift enable
   * - ``scan_in``
     - in
     - 8
     - per chain
     - chain inputs, chain 7 is the ``clk_apb`` chain
   * - ``scan_out``
     - out
     - 8
     - per chain
     - chain outputs

``scan_mode`` and ``scan_en`` must be low in functional operation.

Point port
----------

A point is transferred in every cycle in which ``pt_valid`` and ``pt_ready``
are both high. ``pt_ready`` comes from a flip-flop, so the block keeps a
two-entry skid buffer and the depth engine may hold ``pt_valid`` high through
a whole frame. A frame is the sequence of points up to and including the one
with ``pt_last`` high, which must be a real point.

Points are binned into the grid as follows (integer arithmetic, ``floor``
rounds towards minus infinity):

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
   * - column
     - ``floor((x + 3200) / 200)``, in the grid for -3200 <= x <= 3199
   * - row
     - ``floor((y + 3200) / 200)``, in the grid for -3200 <= y <= 3199
   * - height code h
     - ``min(1023, max(0, floor((z + 5120) / 10)))``, 1 cm steps
   * - cell index
     - ``{row, column}``, 10 bits

A point outside the grid in x or y is counted as dropped and changes no cell.
It still ends its frame when ``pt_last`` is high.

Throughput and frame boundaries:

* Within a frame the block takes one point per cycle without a pause.
* ``pt_ready`` falls in the cycle after the point with ``pt_last`` is taken
  and stays low while the frame is swept. It rises again once every cell
  has been read and cleared by the sweep.
* After ``rst_core_n`` is released, ``pt_ready`` rises only after the grid
  has been cleared (512 cycles) and the configuration has been received from
  the register side.

Map port
--------

A request is taken in a cycle with ``map_req_valid`` and ``map_req_ready``
high. Responses return in request order, one per request, each held until
``map_rsp_ready`` is high. With ``map_rsp_ready`` held high and no conflict
with the merge, the response to a request taken at edge k is offered at edge
k + 5 at the latest. Up to four requests may be outstanding.

The port reads the finished map, the last one completed. Before the first map
is completed after a core reset every response is zero.

Map cell format:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31
     - parity
     - bit 0 of the sequence number of the map that holds the cell
   * - 30:24
     - goodness
     - 0 for a hazard, up to 127 for flat, smooth ground
   * - 23:20
     - confidence
     - 0 means the cell is unknown, and then bits 30:0 are zero
   * - 19:14
     - step
     - patch height range in 4 cm steps, saturating at 63
   * - 13:7
     - tilt
     - tilt code, saturating at 127
   * - 6:0
     - roughness
     - roughness code, saturating at 127

The block specification gives how each field is computed.

APB registers
-------------

Registers are 32 bits wide at word addresses. Unlisted bits read as zero and
ignore writes. An access to an address not in the table completes with
``apb_pslverr`` high, reads zero and changes nothing. Accesses complete
without wait states.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 24 40

   * - address
     - name
     - access
     - reset value
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5447_4D01
     - block identifier and revision
   * - 0x004
     - ``INFO``
     - RO
     - per build
     - [1:0] number of solver multiply-accumulate units, [12:8] sweep cycles
       per cell
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] map done
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] map done, set when a map completes
   * - 0x010
     - ``TILT_LIMIT``
     - RW
     - 0x0000_0800
     - [15:0] hazard limit on tilt squared
   * - 0x014
     - ``ROUGH_LIMIT``
     - RW
     - 0x0000_0400
     - [15:0] hazard limit on roughness
   * - 0x018
     - ``STEP_LIMIT``
     - RW
     - 0x0000_0005
     - [7:0] hazard limit on step, 4 cm units
   * - 0x01C
     - ``MIN_POINTS``
     - RW
     - 0x0000_0003
     - [7:0] fewest points for a patch to be scored
   * - 0x020
     - ``DECAY``
     - RW
     - 0x0000_0001
     - [3:0] confidence lost by a prior cell per map
   * - 0x024
     - ``MOTION``
     - RW
     - 0
     - write: [7:0] dx and [15:8] dy, signed whole cells, added to the
       unsent motion; read: the unsent motion in the same format
   * - 0x030
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] core busy (in reset, or configuration not yet taken),
       [1] configuration transfer outstanding, [2] a finished map exists,
       [31:16] map sequence number
   * - 0x034
     - ``FRAME_POINTS``
     - RO
     - 0
     - [15:0] points taken in the last frame, [31:16] of those dropped,
       saturating at 0xFFFF

Configuration transfer
----------------------

The thresholds (``TILT_LIMIT``, ``ROUGH_LIMIT``, ``STEP_LIMIT``,
``MIN_POINTS``, ``DECAY``) and the motion reach the core as one image over a
four-phase request and acknowledge. A write to any of these registers starts a
transfer once no transfer is outstanding. Writes made while a transfer is
outstanding are kept and sent by the next one, so the last value written is
always delivered.

Motion is sent as an increment. Every ``MOTION`` write adds into the unsent
motion, saturating at -128 and +127 per axis. When a transfer is loaded, the
unsent motion moves into it and the unsent motion returns to zero, except for
a ``MOTION`` write in that same cycle, which stays unsent for the next
transfer. A transfer without new motion carries zero. The core adds each
received increment into its pending motion, so every write is applied exactly
once unless the core is reset.

The core copies a received image into its shadow at once. When a sweep starts
the working configuration is loaded from the shadow, together with the pending
motion, which returns to zero. The working configuration is held until that
map's merge completes, so one map never sees two settings. A write made
during a sweep takes effect at the next sweep.

Map sequence and consistent reads
---------------------------------

Every completed map increments the map sequence number in ``STATUS``. Bit 31
of each cell is bit 0 of the sequence number of the map it came from. A
planner that needs a consistent map reads ``STATUS``, reads the cells, and
reads ``STATUS`` again. The read is consistent when the two sequence numbers
are equal and every cell's parity bit equals bit 0 of that number. Note that
the parity bit alone cannot detect a read that spans two swaps.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - repeated points in one cell, back to back or a cycle apart
     - every point is added, in arrival order, without a stall
   * - a sweep read and the clear of the same cell
     - the clear is written in the cycle after the read, so the read returns
       the accumulated moments
   * - the merge and a planner request on the finished map in one cycle
     - the merge wins, and the request waits one cycle
   * - a map swap while the planner reads
     - responses to requests taken before the swap come from the old map,
       later ones from the new; the parity bit shows the change
   * - a register write during a sweep
     - the new value takes effect at the next sweep
   * - two ``MOTION`` writes before one transfer
     - both increments are added and sent together
   * - a register write while a transfer is outstanding
     - the value is sent by the next transfer
   * - ``rst_core_n`` during a configuration transfer
     - the transfer is abandoned on both sides and the whole image is sent
       again after the core reset ends
   * - ``rst_apb_n`` during a configuration transfer
     - the transfer is abandoned and the reset values are sent as an
       ordinary transfer after the reset ends

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 100 ns
     - clears the grid, sweep, solver, merge and map port state. The
       registers keep their values. The finished map is lost (responses read
       zero until the next map completes) and pending motion is dropped.
       ``STATUS`` shows the core busy until the configuration has been sent
       again.
   * - ``rst_apb_n``
     - 100 ns
     - returns the registers to their reset values, which are then sent to
       the core as an ordinary transfer and take effect at the next sweep.
       The core keeps running. ``apb_pready`` is low during the reset.

Both resets may be asserted at any time, alone or together. Each is released
through a two-stage synchronizer in its own domain, so the first access can be
made in the first cycle after the synchronized release (two clock edges after
the reset pin rises). The minimum lengths cover five ``clk_apb`` and eleven
``clk_core`` cycles, enough for each side's synchronizer to see the other
side's reset and for a configuration copy in progress to finish.
