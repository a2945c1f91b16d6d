R01 first synthesis at full size
================================

Both levels were synthesized at the SS corner with LVT and RVT cells and
``LANES = 4`` (``make synth``). The engine is below its estimate of 34,000
cells and the top above its estimate of 30,000. ``LANES`` already stands at
the top of its range, so the engine's figure is reported as it is, and
nothing was padded or cut.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - area (um2)
     - SLVT
     - estimate
   * - ``bp_engine``
     - 21,921 (16 macros)
     - 6,808
     - 9,318, of which 5,504 macros
     - 0%
     - 34,000 cells
   * - ``sawfly_bp`` (engines as macros)
     - 35,334
     - 12,792
     - 5,832
     - 0%
     - 30,000 cells

The cause of the engine's difference from its estimate was not analysed
further. The top's 12,792 registers include the pass-through (2,048), the
output FIFO (16 x 129) and the partial-sum delay line (10 x 128).

Synthesis' own estimate before any buffering showed -517 ps at the engine,
on ``u_ctrl.active_half``, which fans out to 44 loads and on to the 16 SRAM
clock-gate enables without a buffer. Placement repair buffers it (see R02).
The top showed -114 ps on ``m_vox_tready`` into the output FIFO count, for the
same reason.

The withdrawn 256x64 macro fails to link (``make macros-test``), and no netlist
under ``build/`` references it.
