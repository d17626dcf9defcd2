Interface of the terrain goodness map builder
=============================================

The block ``tgm`` takes rover-frame range points from the depth engine, one
per cycle, and gives the path planner a 32 by 32 map of terrain goodness.
Navigation software sets the hazard thresholds and reports the rover's motion
over APB. This document is the contract at the ports and registers, and a
testbench that sees only the ports can check every rule in it. The internal
operation is in the block specification.

Ports
-----

All data ports are registered next to their pins. Inputs are sampled on the
rising edge of their clock and outputs change only after it. In what follows,
a transfer "taken at edge k" is one whose valid and ready are both high in
the cycle that ends at edge k.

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
     - register clock, 50 MHz (20 ns) in functional mode, 25 MHz in shift,
       asynchronous to ``clk_core``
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
     - read data, zero for a write
   * - ``apb_pready``
     - out
     - 1
     - clk_apb
     - low while the register side is in reset, high otherwise
   * - ``apb_pslverr``
     - out
     - 1
     - clk_apb
     - error response to an unmapped address
   * - ``apb_irq``
     - out
     - 1
     - clk_apb
     - level interrupt, registered, high while any bit of
       ``IRQ_STATUS & IRQ_ENABLE`` is set
   * - ``scan_mode``
     - in
     - 1
     - test
     - test mode, which bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - test
     - shift enable, which also opens every clock gate
   * - ``scan_in``
     - in
     - 8
     - test
     - chain inputs, chain 7 is the ``clk_apb`` chain
   * - ``scan_out``
     - out
     - 8
     - test
     - chain outputs

``scan_mode`` and ``scan_en`` must be low in functional operation, and
``scan_in`` is then ignored.

Point port
----------

A point is transferred in every cycle in which ``pt_valid`` and ``pt_ready``
are both high. A frame is the sequence of points up to and including the one
with ``pt_last`` high, which must be a real point. Within a frame
``pt_ready`` stays high, so the block takes one point per cycle and the depth
engine may hold ``pt_valid`` high through the whole frame. A point that
has not been taken may be withdrawn or changed.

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

For example, the point x = -1 mm, y = 250 mm, z = 0 falls in column 15 and
row 17, cell index 559, with h = 512. A point outside the grid in x or y is
counted as dropped and changes no cell. It still ends its frame when
``pt_last`` is high.

``pt_ready`` is low in the cycle after the point with ``pt_last`` is taken,
so no point of the next frame is taken in that cycle or while the frame is
swept. It rises again once the sweep has read and cleared every cell. The
sweep starts a few cycles after the last point is taken, or when the previous
map's merge completes if that is later, and takes about 1,024 times the
cycles per cell given in ``INFO`` (16,384 cycles with two solver units).
Frames may follow each other with no idle cycle beyond this.

Map port
--------

A request is taken in a cycle with ``map_req_valid`` and ``map_req_ready``
high. Responses return in request order, one per request, and each is held
until ``map_rsp_ready`` is high. A request is outstanding from the edge at
which it is taken until the edge at which its response is taken, and at most
four are outstanding. A request that has not been taken may be withdrawn or
changed.

With ``map_rsp_ready`` held high, the response to a request taken at edge k
is offered at edge k+3. The merge has priority on the map macros, so a
request that meets one of its accesses waits one cycle, and the request
queued behind it waits with it. Such responses are offered at edge k+4. The
planner may rely on a response at edge k+5 at the latest. After
``map_rsp_ready`` has been low, a response is offered at edge k+3 or k+4 as
above, or at the edge at which the response ahead of it is taken, whichever
is later.

``map_req_ready`` is registered, so it is low in any cycle that begins with
four requests outstanding, even if a response is taken at the end of that
cycle. With ``map_rsp_ready`` held high the port therefore takes four requests
in every five cycles. ``map_req_ready`` is also low for one cycle after a
request is taken while the one ahead of it waits for the merge, which can
happen at most once in four cycles.

The port always reads the finished map, the last one completed. Requests
taken at or before the edge at which the first map after a core reset
completes are answered with zero. Repeated requests for one address are
answered independently, in order, and give the same cell unless a map
completes between them.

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

Map sequence and swaps
----------------------

The first map completed after a core reset has sequence number 1, and every
later map increments it. Bit 31 of each cell is bit 0 of the sequence number
of the map it came from, also for unknown cells.

A swap takes effect at one ``clk_core`` edge. Every request taken at that
edge or earlier is answered wholly from the old map, and every request taken
at a later edge wholly from the new one, however long the response waits. In
request order the parity bit therefore changes exactly once per swap. For
example, a planner that requests cells 0 to 1,023 while a map completes gets
cells 0 to k from map n and cells k+1 to 1,023 from map n+1, with the parity
bit of every cell after k inverted. The swap is reported to software through
the status crossing a few ``clk_apb`` cycles later, so a request taken after
``STATUS`` shows the new sequence number, or after ``apb_irq`` reports the
map, is answered from that map or a newer one.

A planner that needs a consistent map reads ``STATUS``, reads the cells, and
reads ``STATUS`` again. The read is consistent when the two sequence numbers
are equal and every cell's parity bit equals bit 0 of that number. Note that
the parity bit alone cannot detect a read that spans two swaps.

APB registers
-------------

Registers are 32 bits wide at word addresses. Unlisted bits read as zero and
ignore writes, and writes to read-only registers are ignored without an
error. An access to an address not in the table completes with
``apb_pslverr`` high, reads zero and changes nothing. Every access completes
without a wait state once ``apb_pready`` is high.

``apb_pslverr`` is low from an APB reset until the first access after it. In
each access it is set at the edge that ends the setup phase, high for an
address not in the table and low otherwise, and it keeps that value after the
access until the setup phase of the next access ends. An access that waits
for ``apb_pready`` after a reset has its value in place by the edge at which
it completes.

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
     - [31:8] block identifier 0x5447_4D, [7:0] revision (1 for release
       1.0, 2 for revision 1.1)
   * - 0x004
     - ``INFO``
     - RO
     - per build
     - [1:0] number of solver multiply-accumulate units, [12:8] sweep cycles
       per cell (0x0000_1002 with two units)
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] map done
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] map done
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
       unsent motion. Read: the saturated sum of the writes since a
       transfer was last loaded, in the same format. The edge at which a
       transfer is loaded is free.
   * - 0x030
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] busy, [1] transfer outstanding, [2] map valid, [31:16] map
       sequence number
   * - 0x034
     - ``FRAME_POINTS``
     - RO
     - 0
     - [15:0] points taken in the last frame to end, dropped ones included,
       [31:16] of those dropped, each saturating at 0xFFFF

Motion is the rover's movement since the previous map, in whole cells. A
write of dx = +1 means that the rover moved one column towards +x, so new
cell (r, c) takes its prior from old cell (r, c + 1).

.. list-table:: ``STATUS`` fields
   :header-rows: 1
   :widths: 10 20 70

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - Set by either reset. Cleared when the core acknowledges the first
       configuration transfer after it. While it is set the core has not
       yet received the register values, even if it is running.
   * - 1
     - transfer outstanding
     - Set in the cycle after a write to a threshold or to ``MOTION``, and
       while the core runs and has values still to receive. Cleared when
       the core has copied every value written so far. It reads 0 while the
       core is in reset.
   * - 2
     - map valid
     - a finished map exists
   * - 31:16
     - map sequence number
     - number of the finished map, 0 before the first

``STATUS`` bits 2 and 31:16 and ``FRAME_POINTS`` come from the core as one
image through the status crossing. The image is sent whenever its contents
change, after each map, after each configuration copy and after a core
reset, and all its fields change at one ``clk_apb`` edge. While the register
side sees the core in reset these fields read as after a core reset (zero).
After an APB reset they read zero until the next image arrives. That image
can be one that the core sent before the reset ended, and it is at the
latest the one that follows the core's copy of the reset values. When
``STATUS[1:0]`` reads 0 the core holds every value written before, except in
the first four ``clk_apb`` cycles after ``rst_core_n`` falls, before the
register side has seen the reset.

Interrupt
---------

``IRQ_STATUS`` bit 0 is set when the map-done flag of a completed map
arrives through the status crossing. Writing 1 to it clears it, and writing
0 has no effect. A flag that arrives at the edge of a clearing write wins,
so the bit stays set and no map goes unreported. ``apb_irq`` is registered
from the next values of ``IRQ_STATUS`` and ``IRQ_ENABLE``, so it follows a
set, a clear or an enable write at the same edge as the register. Revision
1.1 adds bit 1, configuration taken (see Revision 1.1), and revision 1.3
bit 2, points dropped (see Revision 1.3).

Configuration transfer
----------------------

The thresholds (``TILT_LIMIT``, ``ROUGH_LIMIT``, ``STEP_LIMIT``,
``MIN_POINTS``, ``DECAY``) and the motion reach the core as one image over a
four-phase request and acknowledge. A write to any of these registers starts
a transfer once no transfer is outstanding. Writes made while a transfer is
outstanding are kept and sent by the next one, so the last value written is
always delivered.

Motion is sent as an increment. Every ``MOTION`` write adds into the unsent
motion, saturating at -128 and +127 per axis. When a transfer is loaded, the
unsent motion moves into it and the unsent motion returns to zero. A write
in that same cycle, to ``MOTION`` or to a threshold, is not in that transfer
and stays unsent for the next one. A transfer without new motion carries
zero. The core adds each received increment into its pending motion, so
every write is applied exactly once unless the core is reset.

The core copies a received image at once. When a sweep starts, the map uses
the last image copied before it, together with the pending motion, which
returns to zero. These values are held until that map's merge completes, so
one map never sees two settings. At the ports this gives the following rule
for frame n:

* A value written after the first point of frame n is taken, and copied
  by the core (``STATUS[1:0]`` read as 0) before the last point of frame n
  is taken, is used for map n. A threshold stays in use until it is written
  again, and a motion increment is used for that one map.
* A value written after the first point of frame n is taken is never used
  for an earlier map.
* A value still outstanding when the last point of frame n is taken is used
  for map n or map n+1. Which one is free.
* The values that one transfer carries are first used by the same map. A
  threshold and a ``MOTION`` increment written while one transfer is
  outstanding therefore go with the next transfer and take effect together,
  never the threshold for map n and the motion for map n+1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - repeated points in one cell, back to back or one or two cycles apart
     - every point is added, in arrival order, without a stall
   * - a sweep read and the clear of the same cell
     - the read returns the accumulated moments and the clear follows it
   * - points and the sweep
     - never meet, because ``pt_ready`` is low from the last point of a
       frame until the sweep has read and cleared every cell
   * - the merge and a planner request on the same map macro
     - the merge wins, and the request and the one queued behind it wait
       one cycle
   * - a map swap while the planner reads
     - each response comes wholly from the map that was finished when its
       request was taken, as set out under map sequence and swaps
   * - repeated planner requests for one cell
     - each is answered, in order
   * - a register write during a sweep
     - used from the next map at the earliest, by the rule for frame n
   * - two writes to one register before a transfer
     - the last value is sent, except for ``MOTION``, whose increments are
       added and sent together
   * - a register write while a transfer is outstanding
     - the value is sent by the next transfer
   * - a map-done flag and a clearing write of ``IRQ_STATUS`` at one edge
     - the bit stays set
   * - a status image arriving while ``STATUS`` is read
     - the read returns either the old or the new image, never a mixture
   * - ``rst_core_n`` during a frame or a sweep
     - the points taken and the finished map are lost, and the next point
       taken starts a new frame
   * - ``rst_core_n`` with map requests outstanding
     - the outstanding requests get no response
   * - ``rst_core_n`` during a configuration transfer
     - the transfer is abandoned on both sides and the whole image is sent
       again after the core reset ends
   * - ``rst_core_n`` while the done flag of a map is in the status crossing
     - ``IRQ_STATUS`` may or may not be set for that map. The order is free.
   * - ``rst_apb_n`` during an APB access
     - the access waits with ``apb_pready`` low and completes after the
       reset, against the reset values
   * - ``rst_apb_n`` during a configuration transfer
     - the register side abandons the transfer. If its request has already
       reached the core, the core takes the image and applies its motion
       once. The reset values are then sent as an ordinary transfer after
       the reset ends.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Either may be asserted at any time, alone or
with the other. While a domain is in reset its ports take no transfer:
``pt_ready`` and ``map_req_ready`` are low during a core reset, and
``apb_pready`` is low during an APB reset. Edges below are counted at the
pins. A clock edge at least 2 ns after a reset pin falls or rises takes the
change, an edge less than 2 ns after it may or may not, and an edge ahead
of it never does.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect
   * - ``rst_core_n``
     - Clears the grid, the sweep, the solver, the merge and the map port,
       and drops any points, requests and responses in flight. The finished
       map is lost, and responses read zero until the next map completes.
       The registers keep their values and are sent to the core again after
       the reset ends. The register side sees the core in reset at the
       second ``clk_apb`` edge after ``rst_core_n`` falls, or at the third
       when the fall comes less than 2 ns before the first edge. From one
       edge later ``STATUS`` reads 0x0000_0001 and ``FRAME_POINTS`` reads
       zero.
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` are kept.
   * - ``rst_apb_n``
     - Returns the registers, ``IRQ_STATUS``, ``IRQ_ENABLE`` and the unsent
       motion to their reset values. The reset values are then sent to the
       core as an ordinary transfer and are used by the rule for frame n.
       The core keeps running, and the point and map ports are not
       affected. ``STATUS[0]`` reads 1 until the core has taken the reset
       values. ``STATUS[1]`` reads 0 up to the ``clk_apb`` edge after the one
       at which ``apb_pready`` rises, and then 1, while the core runs, until
       the reset values are taken. A map that completes during the reset
       sets ``IRQ_STATUS`` after it.
   * - both
     - The block starts as after power-up.

Motion across a core reset behaves as follows. The core's pending motion is
lost, and so is any motion loaded into a transfer up to the third
``clk_apb`` edge after ``rst_core_n`` falls (the fourth when the fall comes
less than 2 ns before the first edge). Motion not loaded by then, and motion
written during the reset, is sent after it. Because the first map after a core reset has no
prior, motion that reaches the core before that map's sweep changes no map.

The first transfer after each reset:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - port
     - first cycle in which a transfer is taken
   * - ``rst_apb_n``
     - APB
     - ``apb_pready`` rises at the third ``clk_apb`` edge after
       ``rst_apb_n`` rises, or the fourth when the release comes less than
       2 ns before the first edge. An access begun earlier waits and then completes
       without further wait states.
   * - ``rst_core_n``
     - map
     - ``map_req_ready`` rises at the third ``clk_core`` edge after
       ``rst_core_n`` rises, or the fourth when the release comes less than
       2 ns before the first edge, and the first request is taken
       at the next edge. Its response is zero.
   * - ``rst_core_n``
     - point
     - ``pt_ready`` rises once the grid clear (512 cycles) is done and the
       configuration has been taken, at the 516th ``clk_core`` edge after
       ``rst_core_n`` rises, or the 517th as above, when the register side is
       running. If ``rst_apb_n`` is still low, it waits for the transfer
       that follows the APB reset.

Both resets must be held low for at least 100 ns. The binding case is a core
reset that cuts a configuration transfer. The register side sees the core
reset through its synchronizer at the second ``clk_apb`` edge after
``rst_core_n`` falls, or the third when the fall comes less than 2 ns before
the first edge, and its request, computed at that edge from the state
before it, drops one edge later, so less than 4 Ta after the fall (Ta =
20 ns). The core's request synchronizer is cleared by the reset and samples
again only after L + 2 Tc (Tc = 8.62 ns, L the reset length), because no
``clk_core`` edge ahead of the release takes it. If the request were still
high then, the core would copy the abandoned image after its reset. So
L + 2 Tc must exceed 4 Ta, which gives L > 4 x 20 - 2 x 8.62 = 62.8 ns. The
status crossing gives the same bound and every other case a shorter one.
The 100 ns minimum leaves 37 ns of margin for clock-to-output and
synchronizer aperture, which are under 1 ns. An APB reset
alone sets no bound of its own, because the register side's synchronizers
are cleared with it and its next request waits for them. It has the same
minimum.

In scan mode the reset synchronizers are bypassed and the reset pins act on
the flip-flops directly. The crossings carry no function in that mode. Both
resets must be held high while the chains shift, or the flip-flops stay
cleared.

Revision 1.1
------------

Revision 1.1 adds an interrupt for "configuration taken", so that software
no longer has to poll ``STATUS[1]`` to learn when the core has taken the
thresholds and motion that it wrote. Everything not listed here is as in
revision 1.0, and both revisions share the ports and the layout outline.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 24 40

   * - address
     - name
     - access
     - reset value
     - fields in revision 1.1
   * - 0x000
     - ``ID``
     - RO
     - 0x5447_4D02
     - block identifier and revision (0x5447_4D01 in revision 1.0)
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] map done, [1] configuration taken
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] map done, [1] configuration taken

Software must write unlisted bits as zero in every revision. It reads ``ID``
and sets ``IRQ_ENABLE[1]`` only where ``ID[7:0]`` is 2 or more, because bit
1 does nothing in release 1.0. A release 1.0 driver that writes all ones to
``IRQ_ENABLE`` breaks that rule, and on revision 1.1 it would receive
configuration-taken interrupts that it never clears. A release 1.0 driver
that tests ``IRQ_STATUS`` as a whole also fails on revision 1.1, because bit
1 is set after every transfer whether or not it is enabled (as bit 0 is set
after every map), so ``IRQ_STATUS`` reads 0x2 or 0x3 there. Drivers test
and clear the bits they know, one by one. Bit 1 is set after every reset
too, when the core takes the values sent after it, so software clears bit 1,
or writes its configuration, before it enables bit 1.

``IRQ_STATUS[1]`` is set at the ``clk_apb`` edge at which ``STATUS[1]``
(transfer outstanding) falls while the register side sees the core running.
That is the edge at which the core's acknowledge completes a transfer and no
later write is waiting to be sent. A fall of ``STATUS[1]`` because the
register side sees a core reset sets nothing. Writing 1 to bit 1 clears it,
and writing 0 has no effect. Every write to ``TILT_LIMIT``,
``ROUGH_LIMIT``, ``STEP_LIMIT``, ``MIN_POINTS``, ``DECAY`` or ``MOTION``
also clears it, whatever its data, so the next set reports the transfer that
carries that write and not an older one. Bit 0 is unchanged. ``apb_irq`` is
registered from the next values of ``IRQ_STATUS`` and ``IRQ_ENABLE`` and is
high while either bit is set and enabled, so it follows a set, a clear or an
enable write at the same edge as the register.

.. list-table:: Where the new bit's set and clears meet
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a transfer completing and a write of 1 to ``IRQ_STATUS[1]`` at one
       edge
     - the bit stays set, as bit 0 does, so no taken configuration goes
       unreported
   * - a transfer completing and a threshold or ``MOTION`` write at one
       edge
     - the written value is still to be sent, so ``STATUS[1]`` stays high
       and the bit is cleared. It is set again when the transfer that
       carries that write completes.
   * - a write of 1 to ``IRQ_STATUS[1]`` and then a threshold or
       ``MOTION`` write, with or without a transfer outstanding, and with
       any number of idle cycles between them
     - the bit is clear after the second write and is next set by the
       transfer that carries the threshold or ``MOTION`` write
   * - a threshold or ``MOTION`` write and then a write of 1 to
       ``IRQ_STATUS[1]``
     - The configuration write has already cleared the bit. If the
       transfer that carries it is still outstanding when the clear is
       taken, the bit is set when it completes. If it has completed, the
       clear removes its only report and nothing sets the bit again, so
       software must not clear bit 1 after a configuration write.
   * - a read of ``IRQ_STATUS`` and a set of bit 1
     - A read returns the register as it stood before the edge that ends
       its setup phase, so a set at that edge or later shows in the next
       read. An access that waits through an APB reset returns the reset
       values. Software clears only the bits that its read returned set.

.. list-table:: Resets and the new bits
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect on ``IRQ_ENABLE[1]`` and ``IRQ_STATUS[1]``
   * - ``rst_apb_n``
     - Both return to 0 with the other registers. The reset values are then
       sent to the core as an ordinary transfer, and bit 1 is set when the
       core has taken them. ``IRQ_ENABLE`` is 0 after the reset, so this
       raises no interrupt.
   * - ``rst_core_n``
     - Both are kept. The register side sees the core reset two or three
       ``clk_apb`` edges after ``rst_core_n`` falls, and the fall of
       ``STATUS[1]`` that it then shows sets nothing. A transfer that
       completes within that window may or may not set bit 1, although the
       core has lost the image. The order is free. The whole image is sent
       again after the core reset, and bit 1 is set when the core has taken
       it.
   * - both
     - The block starts as after power-up, and bit 1 is set when the core
       has taken the reset values.

Revision 1.3
------------

Revision 1.3 adds an interrupt for "points dropped", so that flight software
learns that a frame lost points without polling ``FRAME_POINTS``. Everything
not listed here is as in revision 1.1, whose function revision 1.2 and the
release 1.3 base keep, and all of them share the ports and the layout
outline.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 24 40

   * - address
     - name
     - access
     - reset value
     - fields in revision 1.3
   * - 0x000
     - ``ID``
     - RO
     - 0x5447_4D03
     - block identifier and revision (0x5447_4D02 in revisions 1.1 and
       1.2)
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] map done, [1] configuration taken, [2] points dropped
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] map done, [1] configuration taken, [2] points dropped

``IRQ_STATUS[2]`` is set at the ``clk_apb`` edge at which the map-done flag
of a completed map arrives through the status crossing, which is the edge
that sets bit 0 for that map, when the frame that the map was built from
dropped at least one point. A point is dropped when it falls outside the
grid in x or y, as counted in ``FRAME_POINTS[31:16]``, and the last point of
a frame counts too. Map n is built from frame n, the n-th frame taken since
the core reset. The flag of a map whose frame dropped nothing leaves bit 2
as it is, and bit 2 is set only at an edge at which a map-done flag arrives.
Writing 1 to bit 2 clears it, and writing 0 has no effect. Bits 0 and 1 are
unchanged. ``apb_irq`` is registered from the next values of
``IRQ_STATUS`` and ``IRQ_ENABLE`` and is high while any of the three bits is
set and enabled, so it follows a set, a clear or an enable write at the same
edge as the register.

For example, frame 5 has 40 points, of which the one at x = 3,300 mm is
outside the grid, so ``FRAME_POINTS`` reads 0x0001_0028. When map 5
completes, bits 0 and 2 are set at one edge. Frame 6 drops nothing, and map
6 sets bit 0 only, so bit 2 stays as software left it.

Software must write unlisted bits as zero, as before. It sets
``IRQ_ENABLE[2]`` only where ``ID[7:0]`` is 3 or more, because bit 2 does
nothing in earlier revisions. A driver of revision 1.1 or 1.2 that tests
``IRQ_STATUS`` as a whole fails on revision 1.3, because bit 2 is set after
every map whose frame dropped points, whether or not it is enabled, so drivers
test and clear the bits they know one by one.

The next frame can be taken as soon as the sweep has read and cleared every
cell, while the last patches of the previous map are still solved and
merged. A short frame can therefore end before that map completes, and the
status image that carries the map's done flag can already show the new
frame's ``FRAME_POINTS``. Bit 2 does not follow that image. It always
reports the frame that the completed map was built from, so
``FRAME_POINTS`` read after bit 2 is set can belong to a later frame.

.. list-table:: Frame n+1 and the report of map n
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - frame n dropped points, and a short frame n+1 that dropped none
       ends before map n completes
     - Bit 2 is set with map n's flag, although the image that carries the
       flag can show frame n+1's ``FRAME_POINTS`` with no drops. Map n+1's
       flag leaves bit 2 as it is.
   * - frame n dropped none, and a short frame n+1 that dropped points
       ends before map n completes
     - Map n's flag leaves bit 2 as it is, although the image that carries
       the flag can show frame n+1's drops. Bit 2 is set with map n+1's
       flag.
   * - either of these, with frame n+1 ending after map n completes
     - the same outcomes
   * - frames n and n+1 both dropped points, in either order of frame end
       and map completion
     - bit 2 is set with each map's flag
   * - neither frame dropped points
     - neither flag sets bit 2

.. list-table:: Where the new bit's set and clear meet
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - the flag of a map whose frame dropped points and a write of 1 to
       ``IRQ_STATUS[2]`` at one edge
     - the bit stays set, as bit 0 does, so no dropped frame goes
       unreported
   * - a write of 1 to ``IRQ_STATUS[2]`` at the edge of the flag of a map
       whose frame dropped nothing
     - the bit is cleared
   * - a read of ``IRQ_STATUS`` and a set of bit 2
     - A read returns the register as it stood before the edge that ends
       its setup phase, so a set at that edge or later shows in the next
       read. An access that waits through an APB reset returns the reset
       values. Software clears only the bits that its read returned set.

.. list-table:: Resets and the new bit
   :header-rows: 1
   :widths: 15 85

   * - reset
     - effect on ``IRQ_ENABLE[2]`` and ``IRQ_STATUS[2]``
   * - ``rst_apb_n``
     - Both return to 0 with the other registers. A map that completes
       during the reset sets bit 0 after it, and bit 2 with it when its
       frame dropped points.
   * - ``rst_core_n``
     - Both are kept. The frame and the map in progress are lost, and
       nothing reports their drops later. A flag that is in the status
       crossing when the register side sees the core reset may or may not
       set bit 0, and bit 2 then follows bit 0 for that map. The order is
       free.
   * - both
     - The block starts as after power-up.
