Sizing of the solver
====================

The solver's number of multiply-accumulate units (``SOLVER_MACS``) is the
block's sizing parameter. We synthesised the whole RTL with the flow's own
settings (``flow/config.mk``: hierarchical, ABC area script, ABC buffers
removed) once for each unit count, before scan, and counted the cells in the
top's hierarchy total of ``synth_stat.txt``. The counts include the six
macros, the clock gates and the tie cells.

The runs were made with::

    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/build/sizing/macsN \
      FLOW_VARIANT=macsN NUM_CORES=1 VERILOG_TOP_PARAMS="SOLVER_MACS N" synth

.. list-table::
   :header-rows: 1

   * - SOLVER_MACS
     - cells
     - area (um2, macros included)
     - cycles per patch
     - sweep goal met by schedule
   * - 1
     - 30,009
     - 1,361,656
     - 25
     - yes, 25 x 1,024 plus about 80 cycles of fill against 26,050
   * - 2
     - 36,757
     - 1,441,991
     - 16
     - yes
   * - 3
     - 43,620
     - 1,527,338
     - 14
     - yes

Each unit costs about 6,800 cells, more than the plan's estimate, because
the units take a 34-bit by 25-bit product through three pipeline stages and
the schedule keeps three patches in flight. One unit lands nearest the
31,000 cells of the plan, so ``SOLVER_MACS`` is set to 1. The sweep then
takes one patch every 25 cycles, which still meets the locked sweep goal
(taken at 24 cycles a cell, with 6% margin) by about 370 cycles.
