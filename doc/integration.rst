Integration notes
=================

Sawfly-BP is delivered as a hardened top level, ``sawfly_bp``, that holds
eight copies of the hardened view engine ``bp_engine``. The accelerator carries
four copies of the top. This note gives what the chip integration team needs
to place, connect, clock and power it. Ports and registers are in the interface
manual.

Outline and edges
-----------------

The block is a rectangle of 516.588 x 321.120 um. Its pins sit on the edges that
its neighbours face.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - sinogram stream ``s_sino_*``, pass-through input ``pt_in_*``
   * - south
     - pass-through output ``pt_out_*``
   * - east
     - partial-sum and result streams ``s_vox_*``, ``m_vox_*``
   * - west
     - APB ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, scan and
       ``test_mode``

Bit ``i`` of ``pt_in_data`` and of ``pt_out_data`` share one x position, so
the forward projector and the memory fabric can abut the block with straight
wires. The pass-through has exactly two register stages and no reset.

Layers
------

Signals use M1 to M7, with wires from M2 up; M1 carries only the cells' pins
and rails. M8 and M9 carry power only. Inside each engine the signals stay on
M1 to M5, and the top crosses the engines on M6 and M7.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - note
   * - core
     - ``clk``
     - 714 ps
     - asynchronous to the APB clock
   * - APB
     - ``pclk``
     - 10 ns
     - asynchronous to the core clock
   * - scan shift
     - ``scan_clk``
     - 10 ns
     - selected by ``test_mode`` for both domains

Both resets are asynchronous at the pins and synchronized inside. ``rst_n``
must be low for at least 4 ``clk`` cycles and ``presetn`` for at least 4
``pclk`` cycles. Either may be asserted alone. The streams stay closed until
the core reset's stretch has ended, about 70 core cycles after ``rst_n`` rises.

Scan
----

With ``test_mode`` and ``scan_en`` high, ``scan_clk`` clocks every register
and the sixteen chains shift from ``scan_in[k]`` to ``scan_out[k]``. Each
chain holds 4,203 or 4,204 flops: two engine chains and a share of the top's
flops, with lockup latches where it passes from one clock tree to another.
Every flop inverts, and ``build/sawfly_bp/pnr/reports/scan_chains.json`` gives
each chain's order, length and inversion. Both inputs must be low in
function.

Port timing
-----------

Input and output delays are budgeted from the mean clock arrival at the port
registers: 285 ps on the sinogram stream, 357 ps on the voxel streams, 320 ps
on the pass-through bus and 4 ns on APB. Every input is captured by a register
next to its pin and every output leaves from one, and no input reaches an
output without a register. Ports are characterized for a BUFx4 driver and a
5 fF load.

Power
-----

The block takes its supply on an M9 and M8 mesh, with 24 M9 straps a net as
its pins. The static IR drop limit is 3% per rail, shared as 2.0% in the top
and 1.0% in each engine, with 2.5 mW charged to each SRAM macro on top of its
Liberty power. The top's drop is judged with every M9 strap held at the supply
along its length, so the chip's grid above must feed each strap along its
length or the drop must be judged again at its bumps. The block draws about
690 mW on the workload.

Hand-off views
--------------

Each level is handed over as GDS, a Verilog netlist, SPEF for each corner and
the SDC of each mode (``constraints/``), with the run records. The engine also
has its LEF and one Liberty view a corner, written each in a session of its
own from constraints without a driving cell. ``make signoff`` builds all of
them from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - ``bp_engine``
     - ``sawfly_bp``
   * - GDS
     - ``build/bp_engine/pnr/final.gds``
     - ``build/sawfly_bp/pnr/final.gds``
   * - netlist
     - ``build/bp_engine/pnr/final.v``
     - ``build/sawfly_bp/pnr/final.v``
   * - SPEF
     - ``build/bp_engine/pnr/bp_engine.{slow,fast}.spef``
     - ``build/sawfly_bp/pnr/sawfly_bp.{slow,fast}.spef``
   * - LEF and Liberty
     - ``build/bp_engine/abstract/``
     - not written
