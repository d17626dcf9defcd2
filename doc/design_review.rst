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

Revision 1.1
------------

The configuration-taken interrupt of revision 1.1 was read against the
requirements and the register description before it was specified, which
gave rows U1 to U3. The specified change was then reviewed with only the
requirements, the specification, the interface description and the patch,
which gave rows V1 to V12, and row V13 records a bench cleanup. The bench
runs named here are those of the revision 1.1 bench
(``eco/rev_1_1_tb.patch``), which checks ``apb_irq`` at every ``clk_apb``
edge against its own prediction from the ports. Where a row names a check of
release 1.0 behaviour, the base bench holds it too. Both benches ran in CI
and in sign-off run 5, and ``regs-model`` and ``rev11-regs-model`` run in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - A transfer still outstanding when software clears bit 1 sets it
       before software's own write is taken, and a clear that comes late
       erases the only report.
     - serious
     - Every threshold and ``MOTION`` write clears bit 1, so the next set
       reports the transfer that carries it.
     - bench ``registers``: clear and write in both orders, with and
       without a transfer outstanding, with 0 to twice the transfer latency
       plus 4 idle cycles between them
   * - U2
     - The register side learns of a core reset two or three ``clk_apb``
       edges late, so a transfer that completes in that window can set bit
       1 for an image that the core has lost.
     - serious
     - Stated as free in that window. The image sent again after the reset
       sets the bit once taken.
     - bench ``core_reset``: a core reset at 7.3 ns steps across a
       transfer, either outcome accepted in the first three edges only, the
       set required after the image is sent again
   * - U3
     - A release 1.0 driver that writes all ones to ``IRQ_ENABLE`` gets
       interrupts that it never clears.
     - minor
     - Unlisted bits must be written as zero, and software reads ``ID``
       before it enables bit 1.
     - bench ``registers``: all ones written to ``IRQ_ENABLE`` read back
       as 0x3, and a clear of bit 0 alone leaves ``apb_irq`` high
   * - V1
     - A configuration write followed by a clear of bit 1 after its
       transfer has completed removes the only report, while the interface
       description said that the transfer sets the bit in either order.
     - serious
     - The description splits the row by order and tells software never to
       clear bit 1 after a configuration write.
     - bench ``registers``: the same sweep as U1, which must land clears
       on both sides of the set edge
   * - V2
     - The reference model set bit 1 at the write itself, so a clear
       right after a write, or a read after an APB reset, left the model and
       the design apart for good.
     - serious
     - The model clears bit 1 at a configuration write and sets it only at
       an explicit take of the outstanding transfer.
     - runs ``regs-model`` and ``rev11-regs-model`` (in CI): a seeded
       sequence of APB accesses, configuration and ``MOTION`` writes,
       ``IRQ_STATUS`` clears, ``IRQ_ENABLE`` writes, two short frames and
       resets of each domain, alone and together, replayed through the
       model with the take at each fall of ``STATUS[1]``. Every read,
       ``apb_pslverr`` and ``apb_irq`` is compared at every ``clk_apb``
       edge (66,055 and 66,034 edges, 193 and 214 of them with a free
       outcome accepted either way). ``STATUS[1:0]`` and ``apb_pready`` are
       not compared, and the bench takes the take and image-arrival edges
       from two signals inside ``u_regs``. ``regs-model-cases`` fails the
       model with bit 1 set at the write (2,031 differences).
   * - V3
     - A release 1.0 driver that tests ``IRQ_STATUS`` as a whole reads 0x2
       after every transfer, because bit 1 is set whether or not it is
       enabled.
     - serious
     - Kept as specified, since bit 0 is also set whatever its enable. The
       description names the case and asks drivers to test the bits they
       know, one by one.
     - bench ``registers``: ``IRQ_STATUS`` reads 0x2 after power-up with
       no bit enabled
   * - V4
     - No document gives how long after a write bit 1 is set, so a bench
       could not fail a design that never sets it.
     - minor
     - Bit 1 is set at the edge at which ``STATUS[1]`` falls, which the
       bench can watch.
     - bench, every run: a ``STATUS[1:0]`` read of 0 while the core runs
       fails unless the owed set has happened
   * - V5
     - The fields of ``ID`` were not defined, so software could not tell
       which values mean that bit 1 exists.
     - minor
     - ``ID[31:8]`` is the identifier 0x5447_4D and ``ID[7:0]`` the
       revision, and bit 1 exists from revision 2.
     - bench ``registers`` and ``apb_reset``: ``ID`` reads 0x5447_4D02
   * - V6
     - Bit 1 is set after every reset, so software that enables it later
       gets an interrupt for a configuration it never wrote.
     - minor
     - The description asks software to clear bit 1, or write its
       configuration, before enabling it.
     - bench ``apb_reset`` and ``both_resets``: ``IRQ_STATUS`` reads 0x2
       once the reset values are taken, and ``apb_irq`` rises when bit 1 is
       enabled
   * - V7
     - A read that races a set returns the old value, and a write-back of
       more than the bits read loses the report.
     - minor
     - The description states which edge a read samples and asks software
       to clear only the bits that its read returned set.
     - bench, every run: each ``IRQ_STATUS`` read without a wait state is
       held to ``apb_irq`` at the edge that ends its setup phase (bit 0
       with ``IRQ_ENABLE`` at 1, both bits in the revision 1.1 prediction),
       and ``registers`` reads back to back until a set has met the setup
       edge and the edge before it. Reads that waited out an APB reset
       still accept either edge. Fails a design whose read shows the
       register one edge late.
   * - V8
     - The register side computes its request and load pulse at the edge at
       which it sees the core reset from the state before it, so
       ``STATUS[1]`` falls one edge later than the description said.
     - minor
     - Release 1.0 text corrected: ``STATUS`` reads 0x0000_0001 from the
       third edge after ``rst_core_n`` falls (the fourth for a fall less
       than 2 ns before the first edge), and ``STATUS[1:0]`` of 0 proves
       nothing in the first four cycles.
     - bench ``core_reset``: ``STATUS`` read back to back across core
       resets at nine fall points of a ``clk_apb`` period: the old value to
       the second edge, 0x0000_0001 from the third, or the fourth for a
       fall less than 2 ns before the first edge. The description now
       states that freedom, because "the third or fourth" alone passed a
       design with one more synchronizer stage. Fails such a design.
   * - V9
     - For the same reason, motion loaded at the edge after the register
       side sees the core reset is lost, one cycle later than the
       description said.
     - minor
     - Release 1.0 text corrected: motion loaded up to the third edge
       after the fall is lost (the fourth for a fall less than 2 ns before
       the first edge).
     - bench ``core_reset``: a lone ``MOTION`` write loaded at the second
       to fifth edge after the fall, at three fall points, read back while
       the core is in reset: lost up to the third edge, still unsent from
       the fourth, and sent after the reset. Fails a design with one more
       synchronizer stage.
   * - V10
     - For the same reason, the request can stay up for 4 Ta after
       ``rst_core_n`` falls, not 3 Ta, which moves the minimum reset length.
     - minor
     - Derivation corrected to 62.8 ns, which leaves 37 ns of margin under
       the 100 ns minimum.
     - bench ``core_reset``: 100 ns resets in each cycle of a transfer
   * - V11
     - An APB reset during a transfer whose request has already reached the
       core does not abandon the image, since the core has taken it and its
       motion.
     - minor
     - Release 1.0 text corrected: the core may take the image, and its
       motion is then applied once.
     - bench ``apb_reset``: an APB reset at nine points in the two
       ``clk_apb`` cycles before ``STATUS[1]`` would fall after a
       ``MOTION`` write, and the next map must show the motion exactly
       once. Fails a core that drops the motion of a transfer taken during
       an APB reset. A fault that sends the motion twice was first caught
       by the older reset sweep of the same run.
   * - V12
     - The port table, the register table and the interrupt section still
       described release 1.0 only.
     - editorial
     - Both revisions named where they differ.
     - none needed
   * - V13
     - The swap run repeated ten lines of ragged reads, kept until now
       because the revision 1.1 bench patch had to apply exactly to the
       committed bench.
     - editorial
     - Folded into one loop when the patch was regenerated for the checks
       of V7 to V11.
     - both benches pass in ``make ci-signoff`` and ``make rev11-bench``

Revision 1.2
------------

The plan for revision 1.2 (clock gates on idle register groups and a tree
built for them, at the same clock, outline, pins and limits) was read
against the requirements, the power record of revision 1.1 and the released
RTL and flow before the RTL was written, which gave rows P1 to P6. The
power record gives the reason for an RTL change after the freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan counted the groups without a load condition twice (once in
       the record's 7 to 13 mW for all 236 groups, again as 1 to 1.5 mW).
       Counted once, the 114 groups with an enable save 5.0 to 9.7 mW and
       the two new enables 1.5 mW, so 29.0 mW was not supported before any
       tree saving.
     - serious
     - Estimate rebuilt group by group, each counted once, and the target
       set at 30.0 mW. The estimate is checked by a power report with the
       workload's activity at placement and after the tree.
     - power record of revision 1.2 (estimates and routed figure), and
       sign-off run 6: 24.90 mW on both revision 1.2 steppings against the
       30.0 mW goal
   * - P2
     - Larger leaf clusters break the kit's fanout limit of 8, which
       sign-off holds on clock nets too, and the post-tree hook splits them
       again. The leaf saving also overlapped the gating estimate.
     - serious
     - Clusters of eight kept, and only the leaf buffer changed, chosen by
       tree trials on the tree's power, the clock-pin slew and the skew at
       the port registers. The first routed engineering model then failed
       the 150 ps clock-pin slew at the typical corner on four flip-flops
       (168 ps) that shared a ``sg13g2_buf_4`` leaf with an SRAM clock pin,
       so the drivers of the SRAM clock nets are ``sg13g2_buf_8``.
     - tree trials in the power record of revision 1.2, and sign-off run
       6's ``clocks`` check (worst clock-pin slew 131 ps on both revision
       1.2 steppings)
   * - P3
     - The equivalence proof as planned cannot pass: ``read_word*`` and
       ``macro_word`` load from free macro outputs on every edge in
       revision 1.1 and only after a read in revision 1.2, so matched
       registers differ in cycles with no read although the function is
       unchanged.
     - serious
     - The proof reads those registers' gates as open, and property proofs
       on the units show that each of them is read only in the cycle after
       its gate was open.
     - ``make rev12-equiv``, and ``make rev12-equiv-cases`` with a gate
       enable that misses one load
   * - P4
     - The rule "enable is the group's load condition" gave the forwarding
       words none. With ``newer_*`` and ``older_*`` behind one gate on the
       write enable, a point whose read is suppressed after a gap takes an
       ``older_*`` that missed the previous write.
     - minor
     - Every gate's enable contains every load of every flip-flop behind
       it. The forwarding words have gates of their own on their own loads,
       and every enable is stated in the specification's gate table.
     - locked bench on the revision 1.2 RTL (``make rev12-bench``) and its
       netlists (sign-off), and the equivalence proof
   * - P5
     - The tree settings sit in ``flow/config.mk`` and
       ``flow/post_cts.tcl``, inputs of release 1.0's stages, so changing
       them re-keys the base and rebuilds every released stepping.
     - minor
     - Revision 1.2 has its own flow configuration
       (``eco/rev12_config.mk``) and variant, which take release 1.0's and
       set only the tree's arguments. No file that a release 1.0 stage
       reads was changed for the tree. The ECO round script was changed
       once, after the revision 1.2 flight round stopped on RSZ-0074 (its
       last slew repair now runs only after a timing repair changed a
       cell), which keys every ECO stage again.
     - sign-off run 6: every ECO stage of every release rebuilt with the
       changed script, and the release 1.0 and 1.1 databases byte for byte
       a rebuild of run 5's commit
   * - P6
     - The read word registers start the accumulate loop and end the read
       path from ``A_DOUT``, so a gate that moves their clock trades loop
       slack against read-path slack and hold at ``B_DIN``.
     - minor
     - The loop, the read path, hold at ``B_DIN`` and the gate enables are
       compared with revision 1.1 at placement and after the tree
       (``make rev12-margins``) before routing.
     - margins table in the power record of revision 1.2

Release 1.3
-----------

The plan for release 1.3 (a spare-cell base of revision 1.2, a metal-only
change that adds the points-dropped interrupt and ``ID`` 0x5447_4D03, and
its flight stepping) was read against the requirements, the interface
description, the specification, the sign-off command's notes on ECOs and
the kit's Liberty, which gave rows S1 to S7. The reason for the RTL changes
after the freeze is the plan's revision field and the revision 1.3 change
request.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Every spare was to be ``dont_touch`` at creation, the flip-flops
       included, and a ``dont_touch`` flip-flop stops the tree builder
       (ODB-0370).
     - serious
     - Combinational spares and ties are ``dont_touch`` at creation. The
       base's flow then showed that a held spare clock gate stops the tree
       builder too (ODB-0370 on ``spare_grid_34_gate``), and that held spare
       flip-flops stop hold repair after the tree (RSZ-3009 on a chain net
       whose only load was one). Flip-flops and gates are left free.
     - the base's flow through the tree and routing; ``make spare-check``
       on the routed base (no spare lost, moved or of another master)
   * - S2
     - Bit 2 taken from the image that carries the map-done flag reports
       the wrong map when a short next frame is taken while the previous
       map finishes.
     - serious
     - The dropped state is taken at sweep start and travels with the done
       flag (three ``clk_core`` and two ``clk_apb`` flip-flops). Two
       ``clk_core`` clusters with extra NAND4 and NOR4 sit beside
       ``u_regs.u_core`` and two ``clk_apb`` clusters beside ``u_regs``.
       The cone was mapped onto the placed base as a trial before routing.
     - bench cases of the revision 1.3 bench patch; ``make
       rev13-trial-map``; the ECO record
   * - S3
     - The tree builder balances gated against free branches only to about
       0.3 ns, so the forwarding words' early capture clock would cost the
       +0.5 ns target.
     - serious
     - After the tree, ahead of repair, the forwarding-word branches are
       delayed until their mean arrival is within 0.1 ns of their launch
       registers. On the base's tree they already arrived after them (no
       buffer). The tree's hold repair instead cost the loop 0.65 ns, and
       runs with a 0.6 ns setup margin.
     - ``4_cts_forwarding.rpt`` and the margins after the tree; setup slack
       of the base at sign-off
   * - S4
     - The spare gates' clock pins toggle every cycle.
     - minor
     - The figure stands in the specification, and the 30.0 mW goal holds
       it.
     - ``power_mw`` of the base against revision 1.2's 24.90 mW
   * - S5
     - No buffer or delay cell in a cluster, so a tapped net at its fanout
       limit or a hold miss could not be repaired in metal.
     - minor
     - ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd3_1`` in every cluster.
     - ECO record: fanout, slew and hold of every touched net
   * - S6
     - A chain could end on a spare flip-flop, which the functional reset
       never clears.
     - minor
     - Chains end on a flip-flop that the reset clears, and the spare
       flip-flops' reset is tied high.
     - scan shift of the eight chains and the four-state simulation on the
       base and ``em_rev13``
   * - S7
     - The incremental router moves neighbouring wires and clock trunks, so
       ``em_rev13``'s skew and slack can change.
     - minor
     - ``em_rev13`` is timed in full at sign-off against the same limits.
     - sign-off of ``tgm-rev13`` and ``tgm-rev13-flight``; setup and hold
       beside the base's in the ECO record
