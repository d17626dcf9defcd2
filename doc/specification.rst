Terrain goodness map builder: block specification
=================================================

The block ``tgm`` turns each stereo frame's range points into a 32 by 32
hazard map around the rover. Points arrive one per cycle on ``clk_core`` and
are binned into 20 cm cells, whose moments are accumulated in SRAM. After the
frame a sweep reads every cell once per patch row, fits a least-squares plane
to each 5 by 5 cell patch, scores it, and merges the score into the previous
map, shifted by the rover's motion. The planner reads the finished map over
its own valid/ready port. The ports, registers and transfer rules are in the
interface description, which this document does not repeat.

The design is one flat level with top module ``tgm``. This document fixes the
arithmetic bit for bit. The reference model (``model/tgm_model.py``) follows
it, and the RTL must match the model exactly.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - module
     - clock
     - job
   * - ``tgm_intake``
     - clk_core
     - skid buffer on the point port, binning, range check, height code and
       its square, frame-end marker, point counters
   * - ``tgm_accum``
     - clk_core
     - read-modify-write of the cell moments in two banks, forwarding of the
       two updates in flight, grid clear after reset, sweep reads and clears
   * - ``tgm_window``
     - clk_core
     - sweep of the 1,024 patch centres, column sums and patch sums
   * - ``tgm_solver``
     - clk_core
     - plane fit per patch on ``SOLVER_MACS`` multiply-accumulate units and
       its own reciprocal unit
   * - ``tgm_merge``
     - clk_core
     - goodness score, shift, decay and merge with the prior map
   * - ``tgm_mapport``
     - clk_core
     - planner's read port, arbiter and ping-pong control of the map macros
   * - ``tgm_regs``
     - clk_apb and clk_core
     - APB registers, interrupt, configuration and status crossings, the
       core's shadow, pending motion and working configuration
   * - ``tgm_sram_acc``, ``tgm_sram_map``
     -
     - SRAM wrappers
   * - ``tgm_clock_gate``, ``tgm_sync``, ``tgm_reset_sync``
     -
     - clock gate and synchronizer wrappers

``SOLVER_MACS`` (1, 2 or 3) is a parameter of ``tgm``. It sets the sweep rate
to 25, 16 or 14 cycles per patch.

Cell moments
------------

A point is ``pt_data = {z, y, x}`` in signed millimetres. The binning and the
height code h are given in the interface description. The squared height
``h * h`` is formed in the intake, and the minimum and maximum are kept as
``h >> 2`` (4 cm steps).

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - word
     - empty value
     - update by a point
   * - count
     - 6
     - 0, bits 5:0
     - 0
     - +1, stops at 63
   * - height-squared sum
     - 26
     - 0, bits 31:6
     - 0
     - ``+ h*h`` unless the count was already 63
   * - maximum
     - 8
     - 1, bits 7:0
     - 0
     - ``max(max, h >> 2)``, always
   * - minimum
     - 8
     - 1, bits 15:8
     - 255
     - ``min(min, h >> 2)``, always
   * - height sum
     - 16
     - 1, bits 31:16
     - 0
     - ``+ h`` unless the count was already 63

An empty cell is word 0 = 0x0000_0000 and word 1 = 0x0000_FF00. No sum can
overflow: 63 points at h = 1023 give 64,449 and 65,931,327. The cell address
is ``{row, column}``. The bank is column bit 0, and the address inside a bank
is ``{row, column[4:1]}``.

Accumulate loop
---------------

Each bank has a word-0 and a word-1 macro, read on port A and written on port
B. A point read at edge k has its data captured in flip-flops at edge k+1. In
cycle k+1 a select picks the read data or one of the two newer updates of the
same cell, the update is formed, and it goes straight to the B data pins,
which write at edge k+2. The compares against the two updates in flight are
made one cycle earlier and registered. A point that reads at edge k+1 or k+2
the cell written at k+2 takes the update by forwarding. A read at edge k+2 of
the cell written at edge k+2 is suppressed (A_MEN low) because the macro has
no collision handling, so the two ports of a macro are never on one address in
one cycle. Points are never stalled.

After a core reset the accumulator writes the empty value to all 512 addresses
of both banks (512 cycles) before the intake may take points.

Frame end and sweep start
-------------------------

The point that carries ``pt_last`` travels through the intake and accumulator
as a marker, also when it is dropped. ``pt_ready`` falls in the cycle after
that point is taken. The sweep starts when the marker has passed the write
stage and the previous map's merge has completed. At sweep start the working
configuration is loaded. ``pt_ready`` rises again when the sweep has read and
cleared every cell.

Sweep
-----

The window visits the centre rows R = 0 to 31 in order. For each row it makes
34 column steps. Step s (s = 0 to 31) reads column s for rows R-2 to R+2 that
lie in the grid. Steps 32 and 33 read nothing and count as empty columns. The
column sums are zeroed at the start of each row. After step s (s >= 2) the
window forms the patch sums for centre (R, s-2) from the five newest columns.
A map takes 32 x 154 = 4,928 reads.

A cell in row r is read for the last time in centre row ``min(r + 2, 31)``.
That read is marked as a clearing read, and the accumulator writes the empty
value to the cell on port B in the cycle after the read.

For a patch with centre (R, C), the column offset of a cell is u = c - C and
its row offset v = r - R, both in -2 to +2. Each cell adds its moments with
weights as follows, giving the patch sums (n, s, q are a cell's count, height
sum and height-squared sum):

.. list-table::
   :header-rows: 1

   * - patch sum
     - sum over the patch's cells
     - range
   * - N
     - n
     - 0 to 1,575
   * - Su, Sv
     - u n, v n
     - -3,150 to 3,150
   * - Suu, Svv
     - u u n, v v n
     - 0 to 6,300
   * - Suv
     - u v n
     - -6,300 to 6,300
   * - Sz
     - s
     - 0 to 1,611,225
   * - Suz, Svz
     - u s, v s
     - -3,222,450 to 3,222,450
   * - Szz
     - q
     - 0 to 1,648,283,175
   * - Zmin, Zmax
     - minimum of the minima, maximum of the maxima
     - 0 to 255

A patch with no points has Zmin = 255 and Zmax = 0.

Plane solver
------------

The plane ``h = a + b u + c v`` is fitted by least squares. All operations are
on integers. ``x >> k`` is an arithmetic shift (it rounds towards minus
infinity), ``bitlength(x)`` is the position of the highest one plus one, and
``shift(x, t)`` is ``x >> t`` for t >= 0 and ``x << -t`` for t < 0.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - step
     - operation
     - note
   * - 1
     - A = N Suu - Su Su
     - centred moments scaled by N, exact
   * - 2
     - B = N Svv - Sv Sv
     -
   * - 3
     - C = N Suv - Su Sv
     -
   * - 4
     - P = N Suz - Su Sz
     - at most 34 bits signed
   * - 5
     - Q = N Svz - Sv Sz
     -
   * - 6
     - R = (N Szz - Sz Sz) >> 8
     -
   * - 7
     - D = A B - C C
     - exact, at most 48 bits, never negative
   * - 8
     - plane = (D != 0)
     - D is zero for an empty patch and for cells on one line
   * - 9
     - t = bitlength(D) - 16, m = shift(D, t)
     - m in [32768, 65535]
   * - 10
     - r = floor(2^31 / m)
     - reciprocal unit, r in [32768, 65536]
   * - 11
     - Pn = sat34(shift(P B - Q C, t))
     -
   * - 12
     - Qn = sat34(shift(Q A - P C, t))
     -
   * - 13
     - b = clamp21((Pn r) >> 23), c = clamp21((Qn r) >> 23)
     - slopes in 1/256 cm per cell
   * - 14
     - tilt = min(2^32 - 1, (b b + c c) >> 12)
     - tilt squared in 1/16 (cm per cell)^2
   * - 15
     - E = max(0, R - ((b P + c Q) >> 16))
     - N times the residual sum of squares, over 256
   * - 16
     - t2 = bitlength(N N) - 16, m2 = shift(N N, t2), r2 = floor(2^31 / m2)
     - reciprocal unit
   * - 17
     - rough = min(2^32 - 1, (E r2) >> (19 + t2))
     - mean squared residual in 1/16 cm^2
   * - 18
     - step = Zmax - Zmin if Zmax >= Zmin, else 0
     - 4 cm units

``clamp21(x)`` limits x to the range -2^20 to 2^20 - 1, and ``sat34(x)``
to -2^33 to 2^33 - 1. Where ``plane`` is
false the solver gives b = c = 0, tilt = 0 and rough = 0, and never divides.
Where N is zero, t2 and r2 are not used and rough is 0.

Steps 1 to 7, 11 to 15 and 17 are multiply-accumulate operations. Each product
in the table counts once, so a patch takes 25 products: 12 in steps 1 to 6,
2 in step 7, 4 in steps 11 and 12, 2 in step 13, 2 in step 14, 2 in step 15
and 1 in step 17. The reciprocal unit forms N N itself and computes both
reciprocals, by exact restoring division. The multiply-accumulate units take
a 34-bit signed operand and a 25-bit signed operand, and accumulate to at
least 60 bits. Steps 9 to 13 wait for D, so two patches are kept in flight:
the products of steps 1 to 7 for patch k+1 are issued while patch k waits for
its reciprocal.

.. list-table:: Issue interval by unit count
   :header-rows: 1

   * - ``SOLVER_MACS``
     - products per cycle
     - cycles per patch
     - sweep goal (1.06 x 1,024 x cycles)
   * - 1
     - 1
     - 25
     - 26,050 (goal taken at 24)
   * - 2
     - 2
     - 16
     - 17,367
   * - 3
     - 3
     - 14
     - 15,196

Map merge
---------

The merge takes the solver's results in raster order. For each centre (r, c)
it forms the new cell from the working configuration:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - rule
   * - tilt code
     - ``min(127, tilt >> 5)``
   * - roughness code
     - ``min(127, rough >> 4)``
   * - step code
     - ``min(63, step)``
   * - observed
     - ``plane`` and N >= ``MIN_POINTS``
   * - hazard
     - observed, and tilt > ``TILT_LIMIT`` or rough > ``ROUGH_LIMIT`` or
       step > ``STEP_LIMIT``
   * - new goodness
     - 0 for a hazard, else
       ``127 - ((tilt code + roughness code + 2 step code) >> 2)``
   * - prior cell p
     - the finished map's cell at (r + dy, c + dx), where dx and dy are the
       working motion. Zero (unknown) where r + dy or c + dx lies outside 0
       to 31, and before the first map after a core reset.
   * - prior confidence
     - ``max(0, confidence(p) - DECAY)``
   * - goodness
     - observed: the new goodness if it is a hazard or the prior confidence
       is 0, else ``(new goodness + goodness(p) + 1) >> 1``.
       Not observed: ``goodness(p)``.
   * - confidence
     - observed: ``min(15, prior confidence + 2)``. Not observed: the prior
       confidence.
   * - step, tilt, roughness fields
     - observed: the new codes. Not observed: those of p.
   * - result
     - an unobserved cell with prior confidence 0 is unknown (bits 30:0
       zero). Bit 31 is bit 0 of the new map's sequence number.

The sums r + dy and c + dx are formed at full width, so a shift of 32 cells or
more leaves no prior. The new map is written into the macro that does not hold
the finished map. Two cells share a 64-bit word (cell i is word i >> 1, bits
31:0 for even i and 63:32 for odd i), written with the bit mask. When cell
1,023 is written the macros swap roles, the sequence number is incremented and
``IRQ_STATUS`` bit 0 is set.

Configuration and status crossings
----------------------------------

Both crossings use a four-phase request and acknowledge through two-stage
synchronizers. On the register side the holding register is loaded only by a
registered load pulse, which ``rst_apb_n`` clears and which can first occur in
the second cycle after its release. The holding register itself is not reset.
The core acts only on a rising synchronized request, copies the holding
register into its shadow in that cycle, adds the motion increment into its
pending motion (saturating at -128 and +127 per axis), and raises its
acknowledge. Status (map sequence number, map valid, frame point counts)
crosses back by the same scheme whenever it changes.

``rst_core_n`` is synchronized into the register domain. While it is asserted
``STATUS`` shows the core busy, and the configuration is marked unsent. After
the core reset ends the register side sends the whole image again, and the
intake may take points only once that transfer has been taken and the grid
clear is done.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - clk_core
     - clk_apb
     - case analysis
   * - ``func``
     - 8.62 ns
     - 20 ns
     - scan_mode = 0, scan_en = 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - scan_mode = 1, scan_en = 1

The two clocks are asynchronous. Each reset is asserted asynchronously and
released through ``tgm_reset_sync`` in its own domain. In scan mode the reset
synchronizers are bypassed and the clock gates are opened by ``scan_en``.
Scan is full scan with eight chains, stitched by placement. Chain 7 holds only
``clk_apb`` flip-flops, so no chain changes clock, and no chain ends on a
synchronizer's first stage.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_acc_b0_w0``, ``u_acc_b0_w1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bank 0, words 0 and 1, A read, B write
   * - ``u_acc_b1_w0``, ``u_acc_b1_w1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bank 1
   * - ``u_map_0``, ``u_map_1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ping-pong map, two cells a word

BIST inputs are tied inactive and A_DLY and B_DLY are tied to 1 in the
wrappers. Read data goes from the macro pins straight into flip-flops.
