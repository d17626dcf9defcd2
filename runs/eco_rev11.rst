Revision 1.1 ECO on the routed engineering model
================================================

Revision 1.1 (configuration-taken interrupt, ``ID`` 0x5447_4D02) went onto
the routed ``em`` database of release 1.0 as one scripted ECO round,
``make em-rev11``. The round is the closure round of ``eco/eco_round.tcl``
with the edit of ``eco/rev11_edit.tcl`` sourced once the fillers are out and
incremental routing has begun. It reads the sign-off extraction of ``em``,
adds the logic, repairs timing and electrical rules, routes the changed nets
incrementally, repairs antennas and fills. The flight stepping of revision
1.1 is the flight ECO of release 1.0, unchanged, on ``em_rev11``
(``make flight-rev11``).

The figures below come from sign-off run 4, in which the ECO ran at commit
d77f51d on the ``em`` database that the release 1.0 build of that run had
made (see ``runs/signoff_run_4.rst``).

.. code-block:: text

   ECO start    setup slow +1.048, setup fast +2.910, hold slow +0.131, hold fast +0.031, slew misses 0, cap misses 0, fanout misses 0
   Revision 1.1 ECO: 37 cells added, 66 nets edited.
   Inserted 2 buffers in 6 nets.
   68 nets changed, 29 wires removed for rerouting.
   ECO cells: 38164 at the start, added 39, resized 0, moved 0, removed 0, 39 changed (0.10 %)
   ECO final    setup slow +1.048, setup fast +2.910, hold slow +0.131, hold fast +0.031, slew misses 0, cap misses 0, fanout misses 0

Two faults were found while the edit was developed on a copy of sign-off
run 3's ``em``. The first round left its new nets unrouted, because the edit
ran before ``global_route -start_incremental`` and the incremental router
never saw them. The edit now runs after it, and the round holds the clock
nets as the edit left them. The second was a logic fault that sign-off's
``equiv`` check found (``u_regs.apb_irq`` and ``u_regs.irq_status[1]``
differing from the resynthesised RTL). ``config_unsent`` resets to 1, so
synthesis keeps its inverse on a flip-flop that resets to 0, and the edit had
read that flip-flop's Q and D as the true values. With the inverse taken
into account, ``equiv`` and ``rtl`` pass.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - class
     - count
     - cells
   * - scan flip-flops
     - 2
     - ``u_regs/irq_status[1]`` on the leaf clock net of ``irq_status``,
       ``u_regs/irq_enable[1]`` on the gated clock of ``irq_enable``
   * - address decode and bus cycle
     - 15
     - ``eco11_addr_*``, ``eco11_id_*``, ``eco11_irq_enable_*``,
       ``eco11_irq_status_*``, ``eco11_access_*``, ``eco11_write_*``,
       ``eco11_read_*``
   * - threshold and ``MOTION`` write decode
     - 5
     - ``eco11_config_*``
   * - ``IRQ_ENABLE[1]`` write and next value
     - 2
     - ``eco11_enable_write_u1``, ``eco11_enable_next_u1``
   * - configuration taken, clear and next state
     - 6
     - ``eco11_taken_*``, ``eco11_clear_*``, ``eco11_status_next_u1``
   * - ``apb_irq``
     - 2
     - ``eco11_irq_*``
   * - read data bits 0 and 1
     - 5
     - ``eco11_prdata0_*``, ``eco11_prdata1_*``
   * - repair buffers
     - 2
     - ``fanout16489``, ``fanout16490``, on address nets whose fanout the
       new gates took over 8

By master: 12 ``and2_1``, 5 ``nor2_1``, 5 ``and3_1``, 4 ``nor2b_1``, 3
``or2_1``, 2 ``sdfrbpq_1``, 2 ``nand2_1``, and one each of ``nor4_1``,
``mux2_1``, ``a221oi_1``, ``a21o_1``, plus the two ``buf_1``. No start cell
was resized, moved or removed, and no hold buffer was needed. Of the 68
changed nets, 29 existing ones were rerouted and 39 are new. The existing
ones are those that the new gates tap or that lost a pin: the APB inputs,
the outputs of the transfer flip-flops, the old D nets of ``apb_irq``,
``apb_prdata[0]`` and ``apb_prdata[1]``, the scan net out of ``irq_status``,
the reset and scan-enable nets and the two clock nets. Chain 7 holds 237 flip-flops, two more than in release 1.0,
with the new ones between ``irq_status`` and ``irq_enable``
(``scan_chains.txt`` beside the database).

Timing before and after
-----------------------

Worst paths on each database's own sign-off extraction
(``scripts/timing_report.tcl``), functional mode:

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - figure
     - ``em``
     - ``em_rev11``
     - worst path
   * - setup, slow
     - +1.050
     - +1.049
     - ``map_rsp_ready`` to ``u_mapport/map_rsp_data[31]`` in both
   * - setup, fast
     - +2.909
     - +2.909
     - ``map_rsp_ready`` to ``u_mapport/map_rsp_data[7]`` in both
   * - hold, slow
     - +0.131
     - +0.131
     - unchanged
   * - hold, fast
     - +0.031
     - +0.031
     - unchanged

The block's worst paths lie in the core domain and did not move. The
paths into the changed ``clk_apb`` flip-flops, by ``report_checks`` on the
same databases and extractions (slack in ns):

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - endpoint
     - ``em`` setup slow
     - ``em_rev11`` setup slow
     - ``em`` hold fast
     - ``em_rev11`` hold fast
   * - ``u_regs/irq_status[1]`` D
     - -
     - +6.944
     - -
     - +0.420
   * - ``u_regs/irq_enable[1]`` D
     - -
     - +9.398
     - -
     - +0.267
   * - ``u_regs/apb_irq`` D
     - +7.726
     - +6.627
     - +0.261
     - +0.369
   * - ``u_regs/apb_prdata[0]`` D
     - +7.110
     - +6.555
     - +0.230
     - +0.317
   * - ``u_regs/apb_prdata[1]`` D
     - +7.300
     - +6.719
     - +0.217
     - +0.338

The ECO's own repair reported three slew and one capacitance miss that it
could not fix while the new nets had no extracted wires. The final report on
the round's own extraction has none, and sign-off's ``electrical`` check
passed.

Not checked
-----------

* The ECO was not tried on any other start than ``em``, and the edit refuses
  a start whose cells or chain 7 order differ (it checks the masters of the
  flip-flops that it joins and the scan link from ``irq_status`` to
  ``irq_enable``).
* The shift-mode timing of the two new scan links was judged by sign-off's
  ``shift`` mode only.
