R02 engine placement
====================

The engine was floorplanned from the measured cell area at 63% utilization,
its flops swapped for scan cells, and placed timing-driven with
``repair_design`` (``flow/bp_engine``), at SS with ideal clocks. The netlist was
the engine's synthesis of the same day before its last RTL edit, which moved
the multipliers' partial products (22,166 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 113.616 x 142.020 um
   * - utilization (cells, taps and macros over the core)
     - 63.8%
   * - placed cells
     - 28,175, SLVT 5.5%
   * - WNS / TNS at SS
     - +42.8 ps / 0
   * - global route trial
     - no overflow, 27% average use, 0.1% of the die above 100%

Worst paths::

   u_ctrl.row_step[0]        -> u_ctrl.issue_boundary[38]   42.8 ps (MET)
   u_ctrl.row_step[0]        -> u_ctrl.row_boundary[38]     45.7 ps (MET)
   u_fifo.read_pointer[3]    -> u_fifo.read_data[29]        51.4 ps (MET)

The first is a ripple adder in the row stepping where one weak cell drives
5.4 fF. The SRAM read path has +218 ps, the macro address paths +144 ps and
the clock-gate enables +241 ps.

The floorplan check (``checks/floorplan_check.py``) passes on the placed DEF.
Not run at this stage: clock tree, hold, routing, IR drop.

.. image:: bp_engine_place.png
