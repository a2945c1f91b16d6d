R11 top routed
==============

``make sawfly_bp-final`` at commit ``462a73c``, against the signed-off engine
of R10, took the top through its scan chains, clock trees, routing on M2 to M7
and GDS. The router ends with no violation and no unrouted net. This record
covers the layout and the project's own checks; the whole sign-off of this
layout is R12.

Each of the sixteen chains runs from its scan input through two engine chains,
a lockup latch on the net of the engine's clock pin, the APB flops of its share,
a second latch where the share has any, and its core flops. It ends on one of
the sixteen core flops nearest the scan outputs, so that its last step to the
port is short in the functional mode. The shares are cut from one serpentine
over the placed flops: 16 chains of 4,203 to 4,204 flops with 26 latches.

The tree stage loads the shift mode beside the functional one. The tree
builder then balances scan_clk's path into the APB multiplexer against the
core tree and the engines' insertion, while clk and pclk keep their own trees.
Its repairs see both modes, and hold is repaired with the HB delay cells. On
the routed wires the route stage sets the threshold of that chain's cells so
that the APB registers meet the mean arrival in shift mode::

   scan clock: 3 chain cells, APB registers shift_slow +17.2, shift_fast +0.5 from the mean
   scan clock: APB registers now shift_slow +2.4, shift_fast -3.9 from the mean

.. list-table::
   :header-rows: 1

   * - figure
     - first route (``5a89039``)
     - this run (``462a73c``)
   * - setup WNS / TNS at SS, layout's report
     - -73.3 ps / -36.5 ns
     - -74.0 ps / -1.2 ns
   * - hold WNS at FF, layout's report
     - -32.6 ps
     - +0.1 ps
   * - cells (with taps, without fillers)
     - 67,818
     - 74,553
   * - utilization, SLVT share
     - 84.5%, 15.6%
     - 84.9%, 18.8%
   * - global route overflow (before repair)
     - 4,362 tracks
     - 6,020 tracks
   * - router violations, unrouted nets
     - 0, 0
     - 0, 0

Flat timing (``make flat-timing``: the top's netlist with the eight engine
netlists and all parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst slack
     - TNS
     - failing endpoints
   * - func, SS (setup)
     - -89.8 ps
     - -3.14 ns
     - 211
   * - func, FF (hold)
     - -3.6 ps
     - -0.06 ns
     - 38
   * - shift, SS (setup)
     - +659.5 ps
     - 0
     - 0
   * - shift, FF (hold)
     - +0.1 ps
     - 0
     - 0

At SS the port registers of core_clk arrive at 455.6 to 506.2 ps, the engine
clock pins at 246.7 to 264.8 ps, and the engines' insertion adds 239.9 to
243.2 ps, which puts their flops 6.9 to 26.9 ps after the top's mean. Flat
setup reads 16 ps worse than the layout's report: its mean arrival, against
which the port budgets count, takes in the engines' flops. Flat hold at FF
misses by 3.6 ps on 38 endpoints that the layout's hierarchical report finds
met, which is the margin that a block loses when timed flat.

The worst setup paths run from ``s_vox_tdata`` and ``s_vox_tvalid`` into the
skid registers of the east ring. A port path counts from one register's clock
with no common-path credit, so the 5% derates on a tree of about 500 ps cost
it some 50 ps against a register-to-register path. The east ring is 71% full.

Also checked on this layout: the scan shift simulation passes on all 16
chains, equivalence of the final netlists of both levels with their RTL
(``scan_en`` at 0) proves both equal, and the four-state reset check passes.

Tried and not kept: repairing the slew limits again on the top's global
routes, as the engine does, took 16,284 buffers for the long pass-through and
load bus wires and set setup back to -137.8 ps; M7 stripes at twice the density
for the IR drop moved the pass-through pins so far that their stage-one flops
found no room beside them.
