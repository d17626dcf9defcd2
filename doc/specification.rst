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

Steps 10 and 13 both round down, so b and c can differ from the exact slopes
by -2 to +1 LSB. On steep planes this leaves a small roughness (a code of up
to 10 near 200 cm per cell), and such patches are tilt hazards in any case.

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

Solver schedule
---------------

Cycle 0 is the cycle in which a patch is taken (``patch_valid`` and
``patch_ready`` high). A product listed at cycle c has its operands selected
in cycle c and is in its unit's accumulator from cycle c + 4. The second
product of a pair adds to, or subtracts from, the first on the same unit in
the next cycle. The phase is the cycle modulo the interval, so each unit
issues at most one product per phase across the patches in flight. With two
units, unit 0 issues in all 16 phases and unit 1 in 9 of them.

.. list-table:: Schedule with two units
   :header-rows: 1

   * - cycle
     - phase
     - unit 0
     - unit 1
     - reciprocal unit
   * - 1
     - 1
     - A:  + N * Suu
     - B:  + N * Svv
     -
   * - 2
     - 2
     - A:  - Su * Su
     - B:  - Sv * Sv
     -
   * - 3
     - 3
     - C:  + N * Suv
     - P:  + N * Suz
     -
   * - 4
     - 4
     - C:  - Su * Sv
     - P:  - Sz * Su
     -
   * - 5
     - 5
     - Q:  + N * Svz
     - R:  + Szz * N
     -
   * - 6
     - 6
     - Q:  - Sz * Sv
     - R:  - Sz * Sz
     - A, B captured
   * - 8
     - 8
     -
     -
     - C, P captured
   * - 9
     - 9
     - D:  + A * B
     -
     -
   * - 10
     - 10
     - D:  - C * C
     -
     - Q, R captured
   * - 11
     - 11
     - Pn: + P * B
     -
     -
   * - 12
     - 12
     - Pn: - Q * C
     -
     -
   * - 13
     - 13
     - Qn: + Q * A
     -
     -
   * - 14
     - 14
     - Qn: - P * C
     -
     - D loaded, normalised 14 to 15
   * - 16
     - 0
     -
     -
     - t, plane ready; Pn captured
   * - 16-23
     - 0-7
     -
     -
     - floor(2^31 / m), 2 bits a cycle
   * - 18
     - 2
     -
     -
     - Qn captured
   * - 24
     - 8
     - b:  Pn * r
     - c:  Qn * r
     - r ready
   * - 28
     - 12
     -
     -
     - b, c captured (clamp21)
   * - 28
     - 12
     -
     -
     - N * N formed
   * - 29
     - 13
     -
     -
     - N * N loaded, normalised
   * - 30
     - 14
     -
     - tilt: + b * b
     -
   * - 31
     - 15
     - E:  + b * P
     - tilt: + c * c
     - t2 ready
   * - 32
     - 0
     - E:  + c * Q
     -
     -
   * - 35
     - 3
     -
     -
     - tilt captured
   * - 36
     - 4
     -
     -
     - E captured (R - X >> 16, max 0)
   * - 39
     - 7
     - rough: E * r2
     -
     - r2 ready
   * - 43
     - 11
     -
     -
     - rough captured, result loaded
   * - 44
     - 12
     - result_valid high
     -
     -

With one or three units the same products issue in the same order, packed
onto the units available. The latency runs from the cycle a patch is taken to
``result_valid``, with ``result_ready`` high.

.. list-table:: Interval and latency
   :header-rows: 1

   * - SOLVER_MACS
     - interval
     - latency
     - patches in flight
   * - 1
     - 25
     - 70
     - 3
   * - 2
     - 16
     - 44
     - 3
   * - 3
     - 14
     - 38
     - 3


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
1,023 is written the macros swap roles and the sequence number is incremented.
A map-done flag then goes to the register side with the next status image,
where it sets ``IRQ_STATUS`` bit 0.

Latencies
---------

Latencies are counted in ``clk_core`` edges from the edge at which a transfer
is taken or an operation is issued.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - from
     - to
     - edges
   * - point taken at the port
     - its cell written
     - 7. The intake has a skid entry, range check, binning and height
       square stage, and the accumulator a read address, read, read data and
       write stage.
   * - last point of a frame taken
     - sweep start
     - 8, the sweep starting in the cycle after, or later if the previous
       map's merge is still running
   * - sweep read issued
     - read data at the window
     - 4, and the window registers it once more
   * - sweep read
     - clearing write of the same cell
     - 1
   * - solver result taken by the merge
     - prior read, new cell written
     - 1 and 4. The merge takes at most one result in four cycles.
   * - map request taken
     - response offered
     - 3, or 4 when it or the request ahead of it meets a merge access

The window reads a cell column of three to five cells, one per cycle, and
runs at most two columns ahead of the patch being formed. Each patch is
summed from the five column sums over five cycles, through a term register
before the sums and an output register after them. The window can therefore
give a patch every six cycles or so, and the solver's issue interval sets the
sweep time.

Configuration and status crossings
----------------------------------

Both crossings use a four-phase request and acknowledge through two-stage
synchronizers. On the register side the holding register is loaded only by a
registered load pulse, which ``rst_apb_n`` clears and which can first occur in
the fourth cycle after its release, because it also waits for the
synchronized state of the core reset. The holding register itself is not
reset. The core acts only on a rising synchronized request, copies the
holding register into its shadow in that cycle, adds the motion increment
into its pending motion (saturating at -128 and +127 per axis), and raises
its acknowledge. An image copied in the cycle of a sweep start belongs to the
next sweep, its motion included. Status (map sequence number, map valid,
frame point counts and the map-done flag) crosses back by the same scheme
whenever it changes, after each map, after each configuration copy and after
a core reset.

``rst_core_n`` is synchronized into the register domain. While it is asserted
``STATUS`` shows the core busy, and the configuration is marked unsent. After
the core reset ends the register side sends the whole image again, and the
intake may take points only once that transfer has been taken and the grid
clear is done. The minimum reset lengths that keep an abandoned transfer from
being taken after a reset are derived in the interface description.

Every synchronizer is a ``tgm_sync`` with flip-flops ``stage1`` and
``stage2``. The D pin of each first stage is driven straight from the source
flip-flop, and its Q pin loads only the second stage. Names below are RTL
hierarchy under ``tgm`` (``u_regs`` is ``tgm_regs``, ``u_regs.u_core`` is
``tgm_regs_core``).

.. list-table:: Synchronized signals
   :header-rows: 1
   :widths: 35 40 25

   * - source flip-flop (domain)
     - first stage (domain)
     - carries
   * - ``u_regs.config_request`` (clk_apb)
     - ``u_regs.u_core.u_config_request_sync.stage1`` (clk_core)
     - configuration request
   * - ``u_regs.u_core.config_ack`` (clk_core)
     - ``u_regs.u_config_ack_sync.stage1`` (clk_apb)
     - configuration acknowledge
   * - ``u_regs.u_core.status_request`` (clk_core)
     - ``u_regs.u_status_request_sync.stage1`` (clk_apb)
     - status request
   * - ``u_regs.status_ack`` (clk_apb)
     - ``u_regs.u_core.u_status_ack_sync.stage1`` (clk_core)
     - status acknowledge
   * - ``u_core_reset_sync.stage2`` (clk_core)
     - ``u_regs.u_core_running_sync.stage1`` (clk_apb)
     - core out of reset, as a level

In scan mode the last source is the ``rst_core_n`` pin itself, through the
bypass in ``tgm_reset_sync``. The first stages in ``u_regs`` are cleared by
the synchronized APB reset and the two in ``u_regs.u_core`` by the
synchronized core reset, never by a pin.

.. list-table:: Held data copied under a synchronized qualifier
   :header-rows: 1
   :widths: 35 35 30

   * - held source (domain)
     - destination (domain)
     - copied when
   * - ``u_regs.hold_tilt_limit``, ``hold_rough_limit``,
       ``hold_step_limit``, ``hold_min_points``, ``hold_decay`` (clk_apb)
     - ``u_regs.u_core.shadow_*`` (clk_core)
     - ``config_copy``
   * - ``u_regs.hold_dx``, ``hold_dy`` (clk_apb)
     - ``u_regs.u_core.pending_dx``, ``pending_dy`` (clk_core)
     - ``config_copy``
   * - ``u_regs.u_core.status_hold_map_seq``, ``status_hold_map_valid``,
       ``status_hold_frame_points``, ``status_hold_frame_dropped``
       (clk_core)
     - ``u_regs.status_map_seq``, ``status_map_valid``,
       ``status_frame_points``, ``status_frame_dropped`` (clk_apb)
     - ``status_capture``, and cleared while the core is in reset
   * - ``u_regs.u_core.status_hold_done`` (clk_core)
     - ``u_regs.irq_status`` and ``apb_irq`` (clk_apb)
     - ``status_capture``

``config_copy`` is the synchronized request while ``config_ack`` is still low,
and ``status_capture`` the synchronized status request while ``status_ack`` is
still low. A holding register changes only while its request is low and its
acknowledge has been seen low, so it is still for at least two destination
edges before it is copied (17.24 ns for the configuration, 40 ns for status).
The constraints bound every crossing path, into a first stage or from a
holding register, to one period of the destination clock with clock latency
ignored. In the ``func`` mode they drop its hold check. In the ``shift``
mode of revision 1.2 and later both clocks are the shift clock and a
capture may pulse both, so hold is timed there.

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
     - scan_mode = 1, scan_en free

The two clocks are asynchronous. Each reset is asserted asynchronously and
released through ``tgm_reset_sync`` in its own domain. In scan mode the reset
synchronizers are bypassed and the clock gates are opened by ``scan_en``.

The reset synchronizers are ``u_core_reset_sync`` in ``tgm`` for
``rst_core_n`` and ``u_regs.u_apb_reset_sync`` for ``rst_apb_n``. Each clears
both its flip-flops asynchronously and releases after two edges of its own
clock. The resets reach their synchronizers from the pins without logic. In
revision 1.2 and later the constraints hold the release into each first
stage, and the fall of ``rst_core_n`` through the clear of its second stage
to ``u_regs.u_core_running_sync``, within 2 ns before the clock edge at the
pins and never ahead of it, which the interface description's edge counts
rely on. Releases 1.0 and 1.1 bound every reset path to one period of its
clock and drop its removal check.

Clock gates
-----------

Every clock gate is an ``sg13g2_slgcp_1`` behind ``tgm_clock_gate``, with its
test enable on ``scan_en``. Gates hold registers that change rarely or in
bursts.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - gate
     - clock
     - opens for
   * - ``u_regs.u_*_limit_gate``, ``u_min_points_gate``, ``u_decay_gate``,
       ``u_irq_enable_gate``
     - clk_apb
     - a write of that register, and during reset
   * - ``u_regs.u_hold_gate``
     - clk_apb
     - the load pulse of the configuration holding register
   * - ``u_regs.u_status_gate``
     - clk_apb
     - a status capture, and while the core is in reset
   * - ``u_regs.u_core.u_shadow_gate``
     - clk_core
     - a configuration copy
   * - ``u_regs.u_core.u_working_gate``
     - clk_core
     - a sweep start
   * - ``u_regs.u_core.u_status_hold_gate``
     - clk_core
     - the load of the status holding register
   * - ``u_window.u_column_clock_gate``
     - clk_core
     - a shift of the five column sums
   * - ``u_solver.u_input_gate``
     - clk_core
     - a patch taken by the solver
   * - ``u_solver.g_unit[i].u_mac.u_operand_gate``
     - clk_core
     - a product issued to that unit
   * - ``u_solver.g_unit[i].u_mac.u_pipe_gate``
     - clk_core
     - every cycle in which the solver runs

The register gates also open during reset. A simulation that starts with the
reset already low sees no edge on it, and the gated flip-flops would
otherwise keep their start values. In silicon the extra pulses meet an active
reset.

Scan
----

Scan is full scan with eight chains. The flow replaces each flip-flop by its
scan twin after the floorplan and stitches the chains after placement, by
position. Chains 0 to 6 hold the ``clk_core`` flip-flops and chain 7 the
``clk_apb`` ones, so no chain changes clock, and no chain ends on a
synchronizer's first stage. Each chain ends on a flip-flop that the
functional reset clears, so ``scan_out`` is known after reset in functional
mode. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. While the
chains shift, both clocks run at 40 ns with ``scan_mode`` and ``scan_en``
high. The chain lengths are known only after stitching, and the
flow reports them.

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

Floorplan
---------

The core is sized from the macros and the estimated standard-cell area.
Utilization counts standard cells (no fill or decap) plus macros over the
core area, measured on the routed database.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - accumulator macros, 4 x 685.49 x 219.77 um
     - 0.603 mm2
   * - map macros, 2 x 784.48 x 191.34 um
     - 0.300 mm2
   * - all macros
     - 0.903 mm2
   * - standard cells after scan, clock tree and repair (estimate)
     - 0.58 mm2
   * - core area at 54%, (0.903 + 0.58) / 0.54
     - 2.746 mm2
   * - width at 1.6 to 1, sqrt(2.746 x 1.6)
     - 2,096 um
   * - height
     - 1,310 um

The flow rounds the outline to the site and row grid, which gives 2,096.16
by 1,311.66 um. The cell area is measured again at RTL freeze, and the
outline is derived again from it.

The macros block Metal1 to Metal4, and all their pins lie on one long edge.
Each accumulator bank is a sandwich. Word 0 stands against the north edge
with its pins down (R0), and word 1 lies below it mirrored with its pins up
(MX), so that bit i of both macros is in line across the channel between
them. The channel is 150 um, which the row grid makes 150.67 um between the
macro edges, and it holds that bank's loop logic. Bank 0 stands in the
north-west corner and bank 1 in the north-east corner, so each channel opens
toward the centre. A bank is 590 um tall.

The north pins lie in the 725 um gap between the banks. After the 10 um
macro halos the span is 705 um, which gives the 97 point and map pins a
pitch of about 7.3 um. The intake and the map port's end registers sit
below them. The two map macros stand side by side on the south edge, pins
up (MX), with their halos touching so that no dead-end channel opens between
them. Together they are 1,589 um wide and centred, 254 um from each side.
The west pins (APB, clocks, resets and scan, 104 in all) lie between the map
macros' row and bank 0, over about 507 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - holds
   * - north centre
     - point and map pins, intake, map port end registers
   * - bank channels
     - read data flip-flops, bypass select, adders and write data, with the
       forwarding compares at the channel mouth
   * - centre, 527 um between the banks and the map macros
     - window, solver, merge control
   * - south
     - map macros, merge datapath
   * - west, below bank 0
     - APB, clock and reset pins, registers, scan pins

Rows are cut back by the 10 um halo around every macro. Each channel carries
a soft placement blockage at 60% density, because it also has about 176
driven and 512 tied macro pins to route. The tie cells are shared along
each bus. Signals route on Metal1 to Metal5. The north pins are on Metal4
and the west pins on Metal3.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 15 35

   * - layer
     - direction
     - width
     - pitch
     - use
   * - Metal1
     - horizontal
     - 0.44 um
     - one row
     - rails along the cell rows
   * - Metal5
     - horizontal
     - 2.2 um
     - 75.6 um a pair
     - core straps, placed between the rails clear of the via stacks
   * - TopMetal1
     - vertical
     - 4.0 um
     - 75.6 um a pair
     - core straps, which are the block's supply pins
   * - Metal5 over a macro
     - horizontal
     - 4.0 um
     - 40 um a pair
     - straps across the array, on the macro's Metal4 supply pins
   * - Metal5 over a macro
     - horizontal
     - 8.0 um
     - one
     - VDD strap inside the band next to the pin edge
   * - TopMetal2
     -
     -
     -
     - nothing, the layer belongs to the chip

The TopMetal1 straps connect down to the Metal1 rails and to the Metal5
straps. Over each macro a grid of its own puts Metal5 across the macro's
Metal4 supply pins and connects it up to TopMetal1. Next to the pin edge
(47 um on the two-port macros, 39 um on the map macros) VDD! is the only
supply pin, so each macro grid puts one VDD strap inside that band, found
from the macro's LEF. A mirrored macro has its band at the top, hence one
grid for each orientation. Every strap is under 5 um wide, so the kit's
wide-metal spacing rules never apply to the grid. About 27 TopMetal1 pairs
cross the block.

Decoupling
----------

About 100 pF of decap cells are placed before detailed routing, which is
about 40% of the capacitance that the sustained workload switches in a cycle
(39 mW at 1.2 V and 116 MHz is 233 pF). Each ``sg13g2_decap_8`` is taken at
35 fF and each ``sg13g2_decap_4`` at 17 fF, from their gate area and the thin
oxide's capacitance, so the total is an estimate. OpenROAD's
``insert_decap`` fills the rows with the highest static drop first, as
``analyze_power_grid`` finds them with the whole TopMetal1 grid fed. That
puts almost all of them in the dense logic between the banks, where the
clock tree's leaves and the solver draw most of the current. The bank
channels get none, because their free 40% is kept for hold repair and the
flight stepping's ECO, and the SRAMs draw their current through the Metal5
straps over the array rather than through the cell rails. Route trial 7 has
2,998 cells (36,586 um2, 1.3% of the core): 2,974 in the logic and 24
within 50 um of a macro (``scripts/decap_report.tcl``).

Timing budgets and margins
--------------------------

The macro figures below are from the kit's Liberty models at the slow
(1.08 V, 125 C) and fast (1.32 V, -55 C) corners. They vary with input slew and output load
over the ranges given.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macro figure
     - slow
     - fast
   * - A_CLK to A_DOUT, two-port
     - 6.56 to 6.86 ns
     - 2.39 to 2.51 ns
   * - A_CLK to A_DOUT, map
     - 6.42 to 6.73 ns
     - 2.35 to 2.48 ns
   * - data and bit-mask setup
     - -1.08 to -0.38 ns
     - -0.36 to 0.01 ns
   * - data and bit-mask hold
     - 0.50 to 1.20 ns
     - 0.10 to 0.46 ns
   * - address setup
     - -1.27 to -0.20 ns
     - -0.54 to 0.07 ns
   * - address hold
     - 0.31 to 1.38 ns
     - 0.03 to 0.64 ns

The clock tree delivers the accumulators' A_CLK pins and the map macros'
clock pins early, by 0.3 to 0.5 ns at the slow corner against the registers
around them. This gains time on the read path and helps hold at the macro
inputs. B_CLK is advanced only as far as hold on B_DIN at the fast corner
needs, because the accumulate loop ends at B_DIN and loses whatever B_CLK
gains. At the fast corner the advance shrinks to about 0.15 to 0.25 ns.

The read path runs from a macro's clock pin to the flip-flop that captures its
data.

.. list-table:: Read path at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 8.62
   * - setup uncertainty
     - -0.26
   * - A_CLK advance, least
     - +0.30
   * - A_CLK to A_DOUT, two-port, worst
     - -6.86
   * - 5% late derate on the macro
     - -0.33
   * - flip-flop setup
     - -0.21
   * - left for the wire from A_DOUT to the flip-flop
     - 1.26

The map macros leave 1.38 ns. The capture flip-flops therefore sit at the
pins, in the bank channels and along the map macros' pin edge.

The accumulate loop starts at the registered read data and the registered
selects at edge k+1 and ends at B_DIN for edge k+2. It holds the 3-to-1
select, the 26-bit add and the saturation select, which runs beside the adds
and steers only the last mux. The forwarding compares are made a cycle
earlier and are not in it. No pipelining can shorten it, so it is the
block's critical path.

.. list-table:: Accumulate loop at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - clock period
     - 8.62
   * - setup uncertainty
     - -0.26
   * - B_DIN setup, least negative
     - +0.38
   * - B_CLK advance, planned at most
     - -0.20
   * - 5% late derate on about 6 ns of path
     - -0.30
   * - left for clock to output, select, add, saturation select and wire
     - 8.24

The accumulator's unit netlist, timed alone at the slow corner with ideal
clocks and no wires, reaches B_DIN[31] at 5.74 ns. Of that, 1.08 ns is the
select register driving 64 loads before any buffering. That leaves about
2.5 ns for buffering and the wires across the 150 um channel, where bit i of
the read data, the adder and B_DIN are in line. The figure is an estimate
until the routed database is timed.

Hold at the macro inputs sets most of the hold buffers. The delay to add on a
path is the macro's hold plus the hold uncertainty, less the clock advance
and the launching flip-flop's clock to output (0.27 ns slow, 0.12 ns fast).
At the slow corner that is up to 1.38 + 0.04 - 0.30 - 0.27 = 0.85 ns on an
address bit, and at the fast corner up to 0.64 + 0.04 - 0.15 - 0.12 = 0.41
ns. One ``sg13g2_dlygate4sd3_1`` gives 0.54 ns slow and 0.24 ns fast, so a
bit needs at most two. The macros have 488 driven inputs (52 on each
accumulator macro, 140 on each map macro). At two delay cells of 16.33 um2
each that is about 15,900 um2, 2.7% of the standard-cell area, against the
ceiling of 8%. The flight stepping's 60 ps adds 20 ps to each of these
figures. Hold repair is kept to paths with setup to spare, and the loop's
high bits are checked again after it.

Static IR drop must stay within 3% per rail at the cells, and the drops of
the chip's grid and the block's grid add there. We give the block 1.5%,
measured from its TopMetal1 pins to the cell rails, and leave 1.5% for the
chip's network down to those pins. The sign-off run measures the block's
share with the activity of the bench workload.

Revision 1.1
------------

Revision 1.1 adds the configuration-taken interrupt and reads 0x5447_4D02
from ``ID``. Its registers are given in the interface description. The
change is confined to ``tgm_regs``, where ``IRQ_ENABLE`` and ``IRQ_STATUS``
gain bit 1 and the read data of ``ID``, ``IRQ_ENABLE`` and ``IRQ_STATUS``
change. Bit 1 is set at the edge at which the configuration request falls
with the acknowledge seen, the core seen running and nothing left unsent::

    config_taken = config_request & config_ack_seen & core_running
                   & ~config_unsent & ~config_write

Bit 1 is cleared by a write of 1 to it and by every threshold or ``MOTION``
write (``config_write``). A set wins over a write of 1, and never meets a
configuration write, because that write keeps a transfer outstanding. ``apb_irq`` is registered from the
next values of both bits and both enables.

The release 1.0 RTL stays frozen. The change is a patch
(``eco/rev_1_1_rtl.patch``) applied to a copy of the RTL and the model,
and it reaches the layout as an ECO on the routed engineering model
(``eco/rev11_edit.tcl``). The ECO adds the same logic as gates beside the
register logic and two scan flip-flops, ``irq_status[1]`` on the leaf clock
net of ``irq_status`` and ``irq_enable[1]`` on the gated clock of
``irq_enable``. They join chain 7 between ``irq_status`` and
``irq_enable``, which makes chain 7 two flip-flops longer. Two new flip-flops
in the ``clk_apb`` domain change no crossing, because every signal that they
read is already in that domain.

Revision 1.2
------------

Revision 1.2 has revision 1.1's function, interface and ``ID``
(0x5447_4D02), and draws less power. It is an RTL change after the freeze,
made because the power record of revision 1.1 (sign-off run 5, 39.08 mW on
the sustained workload at the typical corner) puts two thirds of the power
in clock distribution: 14.5 mW in flip-flop clock pins and 11.1 mW in the
tree. Of that, 2,463 free-running flip-flops in 236 groups change on fewer
than 10% of cycles and take 10.2 mW at their clock pins. The target is at
most 30.0 mW on the same workload, for both steppings.

Revision 1.2 puts a clock gate in front of each idle register group of eight
flip-flops or more that has a load condition, or in front of several groups
with the same one. Three kinds of register gain a load condition, because
in revision 1.1 they take a value on every edge that is read only after a
particular edge:

* ``u_mapport.macro_word[m]`` is clocked only at the edge after a read of
  map macro m. The planner and the merge read it only in the cycle after
  that edge.
* ``u_accum.read_word0/1`` of bank b is clocked only at the edge after a
  read of that bank, which is when the macro's data are valid.
* The accumulator's forwarding words are clocked on their own loads:
  ``newer_word*`` with a write of the bank and ``older_word*`` at the edge
  after one. A single gate for both on the write would lose a point whose
  read is suppressed after a gap, because ``older_word*`` would miss the
  write before.

A gate's enable contains every load of every flip-flop behind it. Where it
is wider than a register's own load (``sum_cell``, the request queue's head,
the running counters), that register keeps its hold multiplexer. The
enables come from flip-flops or a few gates after them, because a gate's
clock arrives ahead of its flip-flops' by the tree below it, and the
integrated cell's setup is checked on that early edge. Every gate is opened
by ``scan_en``, so the eight chains shift through every gated flip-flop with
every functional enable closed. The other registers keep their hold
multiplexers, the data paths and the schedule are those of revision 1.1,
and the macros are accessed exactly as before.

The gates of revision 1.2 are listed below, with the duty of each enable on
the workload (the share of ``clk_core`` cycles in which it is high). The
duties come from the gate-level simulation of the workload on the revision
1.2 netlist with its clock tree built (``make power-estimate`` on the flow's
``4_cts.odb``, then ``scripts/power_analysis/gate_table.py``). Revision 1.1's
gates are listed under Clock gates and are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 30 8 22 10

   * - gate
     - registers
     - flip-flops
     - enable
     - duty
   * - ``u_intake.g_entry[i].u_entry_gate``
     - ``entry[i]``
     - 42 each
     - point accepted into entry i
     - 0.095 each
   * - ``u_intake.u_running_gate``
     - ``running_points``, ``running_dropped``
     - 32
     - ``point_valid``
     - 0.191
   * - ``u_intake.u_frame_gate``
     - ``frame_points``, ``frame_dropped``
     - 32
     - last point of a frame leaves
     - < 0.001
   * - ``u_accum.g_bank[b].u_read_gate``
     - ``read_word0/1[b]``
     - 64 each
     - edge after a read of bank b
     - 0.158, 0.160
   * - ``u_accum.g_bank[b].u_newer_gate``
     - ``newer_word0/1``
     - 64 each
     - write of bank b
     - 0.103, 0.105
   * - ``u_accum.g_bank[b].u_older_gate``
     - ``older_word0/1``
     - 64 each
     - edge after a write of bank b
     - 0.103, 0.105
   * - ``u_window.u_gather_gate``
     - ``gather_*``
     - 111
     - ``cell_valid``
     - 0.152
   * - ``u_window.u_ready_gate``
     - ``ready_*``
     - 111
     - ``ready_load``
     - 0.032
   * - ``u_window.u_sum_gate``
     - ``sum_*``
     - 201
     - ``term_valid``
     - 0.158
   * - ``u_window.u_patch_gate``
     - ``patch_*``
     - 201
     - ``patch_load``
     - 0.032
   * - ``u_solver.u_tag_gate``
     - ``tag_history[1:2]``
     - 74
     - solver runs at phase 0
     - 0.032
   * - ``u_solver.u_value_a_gate``, ``u_value_b_gate``, ``u_value_c_gate``
     - ``value_a``, ``value_b``, ``value_c``
     - 25 each
     - solver runs at the capture slot of its operation
     - 0.032 each
   * - ``u_solver.u_p_gate``, ``u_q_gate``, ``u_r_gate``
     - ``p_history``, ``q_history``, ``r_history``
     - 68, 68, 64
     - as above
     - 0.032 each
   * - ``u_solver.u_value_pn_gate``, ``u_value_qn_gate``
     - ``value_pn``, ``value_qn``
     - 34 each
     - as above
     - 0.032 each
   * - ``u_solver.u_slope_b_gate``, ``u_slope_c_gate``
     - ``slope_b``, ``slope_c``
     - 21 each
     - as above
     - 0.032 each
   * - ``u_solver.u_value_tilt_gate``, ``u_value_e_gate``
     - ``value_tilt``, ``value_e``
     - 32, 34
     - as above
     - 0.032 each
   * - ``u_solver.u_result_gate``
     - ``result_*`` but ``result_valid``
     - 94
     - a result is captured
     - 0.032
   * - ``u_solver.u_recip.u_square_gate``
     - ``points_square``
     - 21
     - squared point count loaded
     - 0.032
   * - ``u_solver.u_recip.u_*.u_mantissa_gate``
     - ``mantissa``, ``mantissa_is_power``, ``shift_amount``
     - 23, 22
     - normalised value ready
     - 0.032 each
   * - ``u_solver.u_recip.u_*.u_reciprocal_gate``
     - ``reciprocal``
     - 17 each
     - last division step
     - 0.032 each
   * - ``u_merge.u_result_gate``
     - ``prior_cell``, ``centre`` and the codes
     - 42
     - ``result_take``
     - 0.032
   * - ``u_merge.u_new_data_gate``
     - ``new_data``
     - 32
     - ``stage[2]``
     - 0.032
   * - ``u_mapport.u_head_gate``, ``u_tail_gate``
     - ``request[0]``, ``request[1]``
     - 12 each
     - queue head filled or moved, tail filled
     - 0.040, 0.000
   * - ``u_mapport.g_word[m].u_word_gate``
     - ``macro_word[m]``
     - 64 each
     - edge after a read of map macro m
     - 0.021, 0.031
   * - ``u_mapport.g_store[i].u_store_gate``
     - ``response_store[i]``
     - 32 each
     - response written into entry i
     - 0.011 each
   * - ``u_mapport.u_output_gate``
     - ``map_rsp_data``
     - 32
     - ``output_load``
     - 0.032
   * - ``u_mapport.u_swap_gate``
     - ``finished``, ``map_seq``, ``map_valid``
     - 18
     - map swap
     - < 0.001

The flip-flop counts are those of the synthesised netlist, where bits that
never change have been removed. The change is a patch
(``eco/rev_1_2_rtl.patch``) applied to a copy of revision 1.1's patched
sources, and revision 1.2 is a new implementation from synthesis, with the
floorplan, pins, macro placement, grid and scan of release 1.0 and a clock
tree of its own. Its leaf clusters keep eight sinks each, the kit's fanout
limit, and are driven by ``sg13g2_buf_4``, except that a tree net which
carries an SRAM clock pin is driven by ``sg13g2_buf_8`` as in release 1.0
(``eco/rev12_post_cts.tcl``). The tree trials that chose the leaf buffer are
in the revision 1.2 power record. The function is held by the locked bench
on the patched RTL and its netlists, the register-side model comparison, and
an equivalence proof of the patched RTL, with every gate read as a load
enable, against revision 1.1's.

Release 1.3 base
----------------

The release 1.3 base (``em_rev12_spare``) is a new implementation of revision
1.2 from synthesis. It has revision 1.2's function and ``ID`` and release
1.0's outline, pins, macros, grid and scan, and it adds two things that let a
later change be made in the metal layers alone: a revision field built from
tie cells, and clusters of spare cells spread over the logic. The RTL change
after the freeze (``eco/rev_1_2_spare_rtl.patch`` on a copy of revision
1.2's RTL) is the revision field of the release 1.3 plan. ``make
spare-equiv`` proves the patched RTL equal to revision 1.2's, register for
register.

Revision field
~~~~~~~~~~~~~~

Each bit of ``ID[7:0]`` comes from its own ``tgm_rev_tie`` block, which holds
one ``sg13g2_tiehi`` and one ``sg13g2_tielo``. The register file takes the
bit from the cell that ``ID_VALUE`` selects, and the other cell drives
nothing. A new revision moves the bit's net from one cell to the other.
Synthesis keeps the blocks (``keep_hierarchy``), and the flow holds the 16
cells ``dont_touch`` while it gives every tied pin a tie cell of its own and
drops dead logic at the floorplan, and again from placement on. In between
they are let go, because the grid does not connect the supply pins of a
``dont_touch`` cell.

Spare cells
~~~~~~~~~~~

``eco/spare_cells.tcl`` runs after global placement, before the chains are
stitched. It places the clusters at positions taken from the placed design:

* two clusters on ``clk_apb`` beside the centroid of ``u_regs``, and two on
  ``clk_core`` beside that of ``u_regs.u_core``, with two extra NAND4 and
  NOR4 each for the OR of a 16-bit count;
* one cluster on ``clk_core`` at the centroid of the cells of each 175 um
  bin that cells fill to a fifth or more, clear of the macro halos, the bank
  channels and the register clusters;
* a small cluster without flip-flops at the mouth of each bank channel.

A full cluster holds the cells below. Every spare input is tied, and each tie
cell holds at most eight pins (the kit's fanout limit), so a cluster has
five tie-low cells and one tie-high.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - master
     - per cluster
     - use in a change
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - general logic
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_a22oi_1``,
       ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - general logic, enables
   * - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``
     - 1 each (3 beside ``u_regs.u_core``)
     - wide AND and OR
   * - ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - fanout and slew repair, hold repair
   * - ``sg13g2_sdfrbp_1``
     - 2
     - registers, already in the scan chains
   * - ``sg13g2_slgcp_1``
     - 1
     - the spare flip-flops' clock

The spare flip-flops hang on their cluster's gate, whose clock input is a sink
of the tree. The gate's enable and test enable are both on ``scan_en``, so
the flip-flops are clocked in shift and not in function mode. The plan tied
the enable low, but the timer turns a clock gate's clock arc off when its
enable is constant, whatever its test enable. With a tie the flip-flops had
no clock in the flow, which stopped placement on unclocked chain inputs, and
would have had none in shift mode either. The flip-flops' D is tied low and
their reset tied high. Stitched by position, they sit in the chains like any
other flip-flop, and no chain ends on one, because a chain ends on a
flip-flop that the functional reset clears. A change connects the gate's
enable, and a flip-flop's D and reset, by metal.

The combinational spares and the ties are set ``dont_touch`` when they are
placed. The flip-flops and the gates are left free. They are sinks of the
tree, and the tree builder stops on a ``dont_touch`` sink (ODB-0370). After
the tree, hold repair stops (RSZ-3009) when every load that it would buffer
on a net is a ``dont_touch`` pin, which the chain net into a held spare
flip-flop is. Repair can at most resize them, since no flow step removes a
flip-flop or a clock gate, and the spare table is read on the routed base.

Forwarding words
~~~~~~~~~~~~~~~~

In revision 1.2 the capture clock of ``g_bank[b].newer_word*`` arrives
0.48 ns before the launch clock of the loop branch into it, which bounds the
block at +0.312 ns. The tree builder balances a gated branch against the free
ones only to about 0.3 ns at this size. After the tree, ahead of repair,
``eco/spare_balance.tcl`` takes each forwarding-word gate (``u_newer_gate``
and ``u_older_gate`` of both banks), finds the registers that launch the 100
worst setup paths into its words, and puts ``sg13g2_buf_8`` buffers after
the gate's output until the mean clock arrival at its 64 words lies within
0.1 ns of that at those registers at the slow corner. The arrivals at every
step are in ``4_cts_forwarding.rpt``. On the base's tree every forwarding
word group arrives after its launch registers on the flow's wire estimate,
so no buffer goes in there. Global routing shows the opposite sign (bank
0's newer words 0.19 ns before their launch registers), because the
placement estimate overstates the gated branches' wires. The base's first
closure round (``eco/spare_skew_edit.tcl``) therefore takes each leaf of
the forwarding words on the sign-off extraction, and puts a buffer in front
of its words while the worst path into it has under 0.6 ns of setup slack
and its launch clock arrives more than 0.1 ns after the leaf.

The tree's timing repair runs with a setup margin of 0.6 ns. Without it,
hold repair put delay cells on segments of the loop that a lower bit's
short path into ``B_DIN`` shares, and left the loop at +0.55 ns after the
tree against +1.20 ns with the margin.

Revision 1.3
------------

Revision 1.3 adds the points-dropped interrupt and reads 0x5447_4D03 from
``ID``. Its registers are given in the interface description. The RTL
changes after the freeze come from the implementation plan's release 1.3
section, which adds the revision field, and from the revision 1.3 change
request, which adds this interrupt. The change is a patch
(``eco/rev_1_3_rtl.patch``) on a copy of the release 1.3 base's RTL, and
``ID_VALUE`` is still the one switch of the revision field.

Bit 2 must report the frame that the completed map was built from, and not
the status image that carries the map's done flag. That image can already
hold the next frame's ``FRAME_POINTS``, because the intake reopens at
``sweep_done``, while the solver and the merge still work on the map's last
patches. We therefore take the dropped state with the working configuration
at sweep start and carry it beside the done flag. ``frame_dropped`` in
``u_intake`` is loaded at the edge at which the last point of a frame leaves
the intake (``u_frame_gate``). The frame-end marker then takes three more
edges through the accumulator to ``frame_end`` and one to ``frame_pending``,
so ``sweep_start`` comes in the fifth cycle after that load at the earliest,
or later while the previous map is busy. ``frame_dropped`` changes next at
the last point of the following frame, which the intake takes only after
this sweep's ``sweep_done``. At every ``sweep_start`` it therefore holds
the count of the frame being swept.

.. list-table::
   :header-rows: 1
   :widths: 28 22 14 36

   * - register
     - clock
     - reset
     - loaded
   * - ``u_regs.u_core.sweep_dropped``
     - clk_core, behind ``u_working_gate``
     - core, to 0
     - at ``sweep_start``, with the OR of the 16 bits of ``frame_dropped``
   * - ``u_regs.u_core.dropped_pending``
     - clk_core
     - core, to 0
     - every edge, set by ``map_done`` when ``sweep_dropped`` is set and
       cleared by ``status_load``, as ``done_pending``
   * - ``u_regs.u_core.status_hold_dropped``
     - clk_core, behind ``u_status_hold_gate``
     - none
     - at ``status_load``, from ``dropped_pending``, with the other
       ``status_hold_*`` registers
   * - ``u_regs.irq_status[2]``
     - clk_apb
     - APB, to 0
     - every edge, set by ``status_capture`` with ``status_hold_dropped``
       and cleared by a write of 1, the set winning
   * - ``u_regs.irq_enable[2]``
     - clk_apb, behind ``u_irq_enable_gate``
     - APB, to 0
     - at a write of ``IRQ_ENABLE``, from ``apb_pwdata[2]``

``sweep_dropped`` holds from one sweep start to the next, and the next
sweep starts in the cycle after ``map_done`` of the current map at the
earliest, so the pending flag always takes the value of the map that
completes.
``status_hold_dropped`` is held data of the status crossing like
``status_hold_done``, copied under ``status_capture``, and
``dropped_pending`` is set only with ``done_pending``, so bit 2 is set only
at an edge at which a map-done flag arrives. ``apb_irq`` is registered from the next
values of all three bits and enables.

The change is later built as a metal-only ECO on the spare cells of the
routed base, and the patched RTL is synthesised (``make rev13-synth``) as
the netlist that the ECO is proved against.
