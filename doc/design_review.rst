Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, each working concrete cases through it. Every fault they could show is
listed here with the fix that went into the specification and the test or
run that covers it. Rows R1 to R15 come from the first review of the plan and
rows S1 to S3 from a second one. Row S4 was found while closing the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one column read per centre, columns 0 and 1 are never read, so
       patches at the west edge miss them and those cells are never cleared.
     - serious
     - 34 column steps per row, the first two read columns 0 and 1 and make
       no centre. Column sums are zeroed at each row start.
     - bench ``edges``: points only in columns 0, 1, 30, 31 and the corners
       over two frames
   * - R2
     - A last point outside the grid never reaches the write stage, so the
       sweep never starts. Points of the next frame can enter the pipeline
       before the hold-off and land in the old grid.
     - serious
     - ``pt_last`` travels as a marker with the write disabled.
       ``pt_ready`` falls the cycle after ``pt_last`` is taken and the
       sweep starts when the marker passes the write stage.
     - bench ``edges``: last point out of range, one-point frame, frames
       back to back with ``pt_valid`` held high
   * - R3
     - Centring with rounded fractions gives a tiny non-zero determinant for
       cells on a line, and a flat strip is scored as a step.
     - serious
     - Centred moments scaled by N and the determinant D are exact integers.
       D = 0 marks the patch as having no plane.
     - bench ``solver``: patches on a row, a column and a diagonal, one-point
       and empty patches
   * - R4
     - A core reset alone drops the working configuration while the
       registers still show the programmed values, and nothing resends them.
     - serious
     - The core reset is synchronized into the register domain, shows busy
       and marks the configuration unsent. ``pt_ready`` waits for the resent
       image and the grid clear.
     - bench ``core_reset``
   * - R5
     - An APB reset during a transfer changes the held bus while the core
       samples it.
     - serious
     - Four-phase transfer, holding register loaded only when idle and not
       reset, the core acts on a rising request only, reset values sent as an
       ordinary transfer.
     - bench ``apb_reset``
   * - R6
     - A motion write in the middle of a merge shifts half of the map.
     - serious
     - Shadow copy on receipt, working copy loaded at sweep start and held
       until the merge completes, motion added into a pending sum.
     - bench ``motion``
   * - R7
     - A planner read that spans a swap mixes two maps without a trace.
     - serious
     - Bit 31 of every cell is the parity of its map's sequence number.
     - bench ``swap``. The bench also times each map response to the edge
       (k+3, or k+4 at a merge access or behind one, never after k+5), and
       the bench run of the latency check failed on a copy of the design
       with one extra response register (``tests/cases/mapport_extra_register.patch``).
       The bench sees only the ports, so it accepts k+4 only while a merge
       that reads the finished map can be running. A merge moved by 32 cells
       or more reads none, and the ``swap`` run reads the map while one runs.
       On a copy that also waits in the cycle of each result whose prior is
       outside the grid (``tests/cases/mapport_needless_wait.patch``),
       ``swap`` and ``wrap`` failed and the other ten runs passed. A needless
       wait in a merge that does read priors still passes.
   * - R8
     - One multiply-accumulate unit cannot reach 24 cycles per cell when the
       reciprocals share it.
     - serious
     - The solver schedule counts 25 products per patch on pipelined units
       and a reciprocal unit of its own, with two patches in flight.
     - ``FIGURE sweep_cycles`` of the bench workload against the goal
   * - R9
     - A read two cycles after a write of the same cell meets it in the
       macro, which has no collision handling.
     - minor
     - That read is suppressed and the data forwarded. Clears are written in
       the cycle after the read.
     - assertion in ``tgm_sram_acc``, bench ``forwarding``
   * - R10
     - A cell cleared to zero has minimum 0, so one point gives a false step.
     - minor
     - An empty cell has minimum 255 and maximum 0.
     - bench ``edges``: one point in an empty patch gives step 0
   * - R11
     - The early SRAM clock does not help the accumulate loop, which ends at
       B_DIN, and count saturation was left out of the loop budget.
     - minor
     - A_CLK early by the full amount, B_CLK only as far as B_DIN hold
       needs, saturation counted in the loop.
     - route trial 1: loop into B_DIN +1.77 ns and read paths +1.39 ns at
       the slow corner, A_CLK 0.37 to 0.41 ns early
   * - R12
     - Uniform Metal5 straps can miss the VDD! band of a macro.
     - minor
     - The macro grid puts a VDD strap inside each macro's VDD! band.
     - ``macros`` and ``grid`` checks of sign-off run 1, both passed
   * - R13
     - Each bank channel carries about 176 driven and 512 tied macro pins.
     - minor
     - Channel budget counts them, tie cells shared along each bus.
     - route trial 1: channels at 67% of capacity, mouths at 77%, no tile
       over 100% (``runs/route_trial_1_congestion.png``)
   * - R14
     - Hold repair can land on the loop's high bits at the fast corner.
     - minor
     - Hold fixes kept to paths with setup to spare, high bits checked after
       repair.
     - route trial 1: 7 delay cells on B_DIN[31:24] and three bits still
       short by 0.02 ns at the fast corner. Route trial 2: hold met at every
       corner, worst +0.023 ns
   * - R15
     - Motion of 32 cells or more wraps into the grid when formed at 5 bits.
     - minor
     - Full-width sums, and a shift of 32 or more leaves no prior.
     - bench ``motion``: +-31, +-32 and -32 on both axes
   * - S1
     - Motion sent as part of a register image is lost when a second write
       overwrites the first during a transfer, and added twice when a later
       threshold write resends the image.
     - serious
     - Unsent motion is accumulated on the register side and moved into the
       holding register when it loads. Transfers without new motion carry
       zero.
     - bench ``motion``: three writes of dx = +1 at 0, 40 and 80 ns
   * - S2
     - The parity bit cannot reveal a read that spans two swaps.
     - serious
     - The map sequence number is published in ``STATUS[31:16]``. A read is
       consistent when the number is the same before and after it and every
       parity bit matches.
     - bench ``swap``
   * - S3
     - An APB reset can change the holding register while the core copies
       it, so the core takes a mixture of old and new bits.
     - serious
     - The holding register is loaded only by a registered load pulse that
       the reset clears, and the minimum reset length covers the core's
       synchronizer and copy.
     - bench ``apb_reset``: a reset in each cycle of a transfer
   * - S4
     - ``scan_en`` is held at 0 in the functional mode and was held at 1 in
       the shift mode, so neither mode timed its buffer tree to the scan
       flip-flops and the clock gates.
     - serious
     - The shift mode leaves ``scan_en`` free under its 12 ns budget against
       both clocks, which also times capture at the shift clock. The flow
       keeps hold timed on it against both clocks.
     - route trial 6, re-timed with the free enable: 20 hold misses at the
       fast corner, worst -0.143 ns, on flip-flops near the port
