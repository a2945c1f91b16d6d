Sawfly-BP integration
=====================

Sawfly-BP is handed over as a hardened top level, ``sawfly_bp``, that holds
eight copies of the hardened view engine ``bp_engine``. The accelerator places
four copies of the top. Ports, registers and the behaviour seen at them are
given in the Sawfly-BP interface manual, and the arithmetic, clocking and
floorplan in the Sawfly-BP specification.

The last signed-off release is 1.3, a new implementation of both levels at
lower power, with release 1.2's function except for the one difference at the
APB port given under Release 1.3. One ``make signoff`` from a clean checkout of
its commit ends in SIGNOFF PASS at both levels (run record R27). The figures
below come from R27 unless another run is named. The open items are listed at
the end.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout into
``build/handoff/LEVEL/``, runs the layout stages whose inputs have changed, and
writes a list of the files with their sizes into ``build/handoff/manifest.txt``.
It also checks that no hand-off netlist instantiates the withdrawn 256x64 SRAM
shape, and ``make handoff-test`` shows that check failing on a netlist that
holds one. ``LEVEL`` is ``bp_engine`` or ``sawfly_bp``.

.. list-table::
   :header-rows: 1

   * - file
     - corner or mode
     - use
   * - ``LEVEL.gds``
     -
     - the layout that sign-off reads; the top's holds the eight engines
   * - ``LEVEL.lef``
     -
     - abstract for placement and routing: outline, pins and obstructions
   * - ``LEVEL.func.slow.lib``, ``LEVEL.func.typical.lib``,
       ``LEVEL.func.fast.lib``
     - func at SS, TT and FF
     - timing model for the functional mode, wires extracted with the rules of ``LEVEL.spef``
   * - ``LEVEL.shift.slow.lib``, ``LEVEL.shift.typical.lib``,
       ``LEVEL.shift.fast.lib``
     - shift at SS, TT and FF
     - timing model for scan shift, wires extracted with the rules of ``LEVEL.spef``
   * - ``LEVEL.v``
     -
     - final netlist, scan chains stitched, without fillers and taps
   * - ``LEVEL.scan_chains.json``
     -
     - order, length and inversion of every scan chain
   * - ``LEVEL.spef``
     - every corner
     - parasitics of the final netlist, from the kit's single set of
       extraction rules
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - func, shift
     - the constraints with which sign-off times the netlist

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). Each timing view is written in a session of its own with one
corner loaded, from the mode's constraints without their ``set_driving_cell``
lines, so that no arc counts the boundary driver. Both modes give the same
library name (``LEVEL_slow`` and so on), so one mode is loaded at a time. The
models leave out path exceptions given with ``-through`` or ``-to`` and may
therefore be slightly tighter than sign-off. The ``area`` in each view is the
cell and macro area, and the outline is the LEF's ``SIZE``.

The top's netlist instantiates ``bp_engine`` eight times as a cell
(``u_engine_0`` to ``u_engine_7``), and each engine netlist instantiates
sixteen ``fakeram7_256x32`` macros. The SRAM macro has no layout in the kit,
so its cells in both GDS files are empty and must be replaced by the memory
release's layout when the chip is merged. The kit has one set of extraction
rules, so a level's wires are handed over once, in ``LEVEL.spef``, and serve
every corner. The final stage extracts them for its slow and its fast corner,
and the hand-off fails unless the two files are identical. The slow, typical
and fast timing views all rest on that one set of rules: each view's session
extracts the same routed database again with it, so the typical views differ
from the others in their cells, which are the TT corner's, and not in their
wires. The SDC files source the sign-off command's SDC helper, which counts each port budget from
the register whose clock arrival lies nearest the mean over the level's own
registers, with the SRAMs and, at the top, the engines left out as macros. They are read with the Tcl variable
``clock_tree_built`` set to 1, as after the clock tree, so that the helper
propagates the clocks and measures that arrival on the built tree.

Figures that rest on the SRAM's typical-only view are estimates. They are the
timing of every path through an SRAM, whose typical view is derated by 10% at
every corner, and with it the engine's internal slack and the minimum period
in its views, the power on the workload and the static IR drop. No port arc of
either level passes through an SRAM.

Outline and pins
----------------

The top is a rectangle of 516.588 x 321.120 um. Its LEF obstructs M1 to M9
over the whole outline, so no wire of the chip may cross the block. Signal pins
are 0.2 um deep on the edge that each neighbour faces, as the table gives them
for the block placed unrotated (R0).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - north
     - M7
     - ``s_sino_*``, ``pt_in_*``
     - 1,287, x from 17.408 to 498.688 um
   * - south
     - M7
     - ``pt_out_*``
     - 1,025, x from 17.408 to 498.688 um
   * - east
     - M4
     - ``s_vox_*``, ``m_vox_*``
     - 262, y from 12.528 to 308.544 um
   * - west
     - M4
     - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_clk``,
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 120, y from 14.208 to 308.208 um

Bit ``i`` of ``pt_in_data`` and bit ``i`` of ``pt_out_data`` stand at the same
x, as do the two valids (258.048 um), so the forward projector and the memory
fabric can abut the block with straight wires. The clocks, resets and test
controls sit together at the middle of the west edge (y = 158.8 to 162.3 um).
The supply pins are described under Supply.

The engine is 114.156 x 142.560 um. Its load bus, ``took_set`` and
``half_freed`` pins are on M5 on its north edge, its output word, ``push`` and
``pop`` on M4 on its east edge, and its clock, reset, configuration and scan
pins on M4 on its west edge. Its supply pins are its M5 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``core_clk``
     - ``clk``
     - 714 ps (1.4 GHz)
     - func
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - func
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - shift

``clk`` and ``pclk`` are asynchronous to each other. Clock multiplexers in the
west ring, selected by ``test_mode``, pass ``scan_clk`` to both domains in
shift mode. Sign-off takes 21 ps of setup and 8 ps of hold uncertainty on
every clock.

The latencies below are read from the hand-off views of run record R27 by
``make clock-table``: the netlist, its SPEF and the mode's constraints are
read in one session a mode and corner, with the engines by
their hand-off Liberty views. Each register's arrival is the mean of its early
and late arrival with the 5% derates. The spread is that of those means over
the top's own flops (10,897 on ``clk``, 1,911 on ``pclk`` and 12,808 on
``scan_clk``), and the engine figure is the arrival at the eight engines'
clock pins. The model's range is the least and most clock tree path of the
top's own timing view at a 20 ps input slew, which reaches into the engines.
Flat timing, with the engines' netlists and parasitics, reads the same means
at FF (291.9 ps on ``clk``, 301.9 ps on ``scan_clk``).

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean at the top's flops
     - spread
     - engine clock pins
     - model's range
   * - ``clk``, SS
     - 461.1 ps
     - 38.0 ps
     - 207.4 to 247.2 ps
     - 397.1 to 501.6 ps
   * - ``clk``, TT
     - 352.7 ps
     - 34.7 ps
     - 157.8 to 194.9 ps
     - 293.5 to 380.3 ps
   * - ``clk``, FF
     - 291.9 ps
     - 34.6 ps
     - 131.1 to 165.8 ps
     - 236.5 to 313.4 ps
   * - ``pclk``, SS
     - 371.9 ps
     - 26.0 ps
     -
     - 345.4 to 392.0 ps
   * - ``pclk``, TT
     - 273.8 ps
     - 14.3 ps
     -
     - 257.7 to 286.2 ps
   * - ``pclk``, FF
     - 218.5 ps
     - 7.5 ps
     -
     - 202.2 to 232.3 ps
   * - ``scan_clk``, SS
     - 488.7 ps
     - 47.3 ps
     - 232.6 to 272.4 ps
     - 424.1 to 528.9 ps
   * - ``scan_clk``, TT
     - 369.3 ps
     - 34.7 ps
     - 174.8 to 211.9 ps
     - 313.4 to 400.2 ps
   * - ``scan_clk``, FF
     - 301.9 ps
     - 34.6 ps
     - 143.1 to 177.9 ps
     - 251.7 to 328.4 ps

Inside the engine, flat timing of R27 (the engines' routed netlists and
parasitics) puts the flops' mean 226.6 to 233.6 ps after each engine's clock
pin at SS and 132.7 to 136.4 ps at FF, with a spread of 17.4 and 11.3 ps. The
engines' flops therefore arrive from 27.0 ps before to 19.4 ps after the top's
mean at SS, and from 28.0 ps before to 10.3 ps after it at FF. The engine's
tree at TT was not read flat.

Port budgets
------------

A budget is the time that the outside of the block may take, counted from the
clock arrival at the register nearest the mean arrival over the top's own
registers (in R27, 461.1 ps after ``clk`` at SS and 291.9 ps at FF). A
neighbour whose registers are clocked at that arrival sees the whole budget. The minimum delay is 0 on every port, so for hold the outside path must
be no shorter than the time by which the neighbour's clock arrives before that
mean. Every input but ``m_vox_tready`` is captured by a register next to its
pin, every output leaves from one, and no input reaches an output without a
register. ``m_vox_tready`` has no landing register (Sawfly-BP specification,
Stream input buffers) and reaches the output register, the read pointer, the
FIFO count and the reserved count. Ports are
timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - budget outside
   * - ``s_sino_*``
     - func
     - ``clk``
     - 285 ps
   * - ``s_vox_*``, ``m_vox_*``
     - func
     - ``clk``
     - 357 ps
   * - ``pt_in_*``, ``pt_out_*``
     - func
     - ``clk``
     - 320 ps
   * - ``apb_*``
     - func
     - ``pclk``
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - func
     - ``clk``
     - 143 ps (no setup check from ``scan_in``)
   * - every port
     - shift
     - ``scan_clk``
     - 2 ns

``rst_n`` and ``presetn`` are asynchronous. Each reaches only the first stage
of its synchronizer, within 714 ps of the pin and with no hold check.

Setup is met at SS and hold at FF in both modes (run record R27). The least
hold margin is 3.2 ps, in shift mode at FF from ``s_vox_tdata[112]`` to its
landing register, and 5.4 ps in function mode.

Resets
------

Both resets are active low and asynchronous at the pins, and each is
synchronized in its own domain and then stretched. Either can be asserted
alone or with the other at any time. A pulse shorter than the minimum length
may be missed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - asserted alone
   * - ``rst_n``
     - 4 ``clk`` cycles low
     - Every set, row, credit and word in the core and the engines is dropped,
       and beats in flight on ``s_sino``, ``s_vox`` and ``m_vox`` are lost. A
       commit in flight is cancelled and ``STATUS.CORE_RESET`` is set. The APB
       registers keep their values. ``s_sino_tready``, ``s_vox_tready`` and
       ``m_vox_tvalid`` stay low until the stretched reset ends, about 70
       ``clk`` cycles after ``rst_n`` rises.
   * - ``presetn``
     - 4 ``pclk`` cycles low
     - The APB registers clear and ``apb_pready`` is low while the APB domain
       is in reset. A commit in flight is either taken whole by the core or
       dropped, and is never torn or taken twice. The core's passes go on.

After a core reset the host commits every set again and resends the rows
(Sawfly-BP specification, Resets). A transfer in the first cycle after a reset
ends is taken normally. Neither reset touches the pass-through.

Pass-through
------------

The 1,024-bit bus from the forward projector enters on the north edge and
leaves on the south edge with two register stages. Stage 1 stands in the north
ring next to each input pin and stage 2 in the south ring next to each output
pin, and bit ``i`` runs straight down on M7 between them.

- ``pt_out_valid`` in cycle ``n + 2`` equals ``pt_in_valid`` in cycle ``n``, at
  all times in function mode.
- ``pt_out_data`` in cycle ``n + 2`` equals ``pt_in_data`` in cycle ``n`` when
  ``pt_in_valid`` was high, and otherwise holds its previous value.
- The bus has no ready and the stages take no reset, so neither reset drops or
  alters a beat.
- Inputs and outputs each have 320 ps outside, on ``clk``.

Supply
------

The block has one supply, ``VDD`` and ``VSS``. Its pins are 24 M9 straps a
net, 1.6 um wide, running north to south over the whole height, with a pitch of
21.6 um per net and the two nets alternating 10.8 um apart. M8 straps of the
same width and pitch run east to west under them. M8 and M9 carry power only.
Below them the grid reaches the channel rails through M7, M6 and M5 stripes,
and each engine through M6 stripes that land on its M5 straps. The chip's grid
must connect to the M9 straps. The LEF also lists, under the supply pins, the
ends of the top's M1 and M2 rails and M6 and M8 stripes on the west edge. These
are not connection points.

The static IR drop limit is 3% of the supply per rail for the block, with
2.5 mW charged to each SRAM macro on top of its Liberty power. It is shared as
2.0% in the top, from the M9 straps to the engines' M5 straps and the channel
cells, and 1.0% in each engine, from the top's M6 landings to its cells. The
top's drop is judged with every M9 strap held at the supply along its whole
length, so the chip's grid must feed each strap along its length, and its own
drop up to the straps is not part of the block's 3%. The engine's drop is
judged with its supply fed at the 399 VDD and 399 VSS points where the top's
M6 stripes land on its straps (run records R16 and R27).

.. list-table::
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - share
     - run
   * - ``sawfly_bp``
     - 1.34% (9.36 mV)
     - 1.53% (10.7 mV)
     - 2.0%
     - R27
   * - ``bp_engine``
     - 0.39% (2.74 mV)
     - 0.36% (2.52 mV)
     - 1.0%
     - R27

These figures are estimates, because the current comes from the SRAM's
typical-only view. The top's figure holds every M9 strap at the supply along
its length. Fed at 16 um pads on the M9 straps with each rail's bumps 50 um
apart, the engines' load alone read 2.4%, over the share, and 1.8% with bumps
30 um apart (R16), so the chip must feed each strap along its length or place
bumps about 30 um apart a rail or closer, and judge the drop again with its
own bump positions. The engine drop is judged at 399 landings a net.

Scan
----

Every flip-flop is a scan flop, and the block has sixteen chains from
``scan_in[k]`` to ``scan_out[k]``. Shift runs at 100 MHz on ``scan_clk`` with
``test_mode`` and ``scan_en`` both high. In function both must be low.

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - contents
   * - 0, 2, 4, 6, 8, 10, 12, 14
     - 4,204 flops, not inverting
     - two engine chains of 1,702 and 800 of the top's flops
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - 4,205 flops, inverting
     - two engine chains of 1,702 and 801 of the top's flops

Each chain runs through two chains of one engine, then a lockup latch, the APB
flops of its share with a second latch where the share has any, and its core
flops. The 26 lockup latches (16 from an engine's tree to the top's, 10 from
the APB tree to the core tree, in chains 0 to 3 and 10 to 15) hold each bit
across a change of clock tree. Every scan flop's output inverts, so the chains
of 4,205 flops invert. The order of every chain is in
``sawfly_bp.scan_chains.json``. The scan shift simulation flushes all sixteen chains of the routed top with both resets held
high and checks their order (run record R27).

Power
-----

On the workload of two passes of a 256 x 64 image (7.57 us), the block draws
662.8 mW at TT (R27), of which the top's own cells 52.4 mW. Each engine draws
76.3 mW (R27). The engine's timing views carry no power groups, so the top's
power and drop charge each engine that figure (``power.macro_mw`` in the top's
sign-off configuration). The figures are
estimates, because the SRAM power comes from its typical-only view with
2.5 mW a macro added. Power was not computed at SS or FF.

Release 1.2
-----------

Release 1.2 rounds each engine's contribution to the nearest integer, with
ties rounded upward, where release 1.1 rounds it toward minus infinity
(Sawfly-BP specification, Difference and weight). The ports, the registers,
the throughput and the timing of every beat are those of release 1.1, so the
host and the neighbours see no other change.

The change came after hand-off and is made as an ECO on the databases of
release 1.1, as the Release 1.2 ECO notes describe. In the engine's routed
database the two gates of each lane that compute the affected column of the
weight stage take cells of another function and the same footprint, in place,
and the nets on their pins are routed again incrementally: 8 cells change,
none is added, removed or moved, and 9 nets are routed anew (R22). The engine's
ports, pins, pin order, outline, clock tree and placement are kept, and its
setup (+28.4 ps at SS) and hold (+11.9 ps at FF) are those of release 1.1.

The top is not placed or routed again. Its final stage runs again on release
1.1's routed database with the engine's new views and GDS, and its DEF,
netlist and parasitics come out equal to release 1.1's byte for byte. Its
RTL is synthesized again only as the reference of equivalence, and gives
release 1.1's netlist. The top's timing in sign-off and in flat timing is
that of release 1.1 to within 0.1 ps (R22).

At release 1.2's commit, ``make eco-handoff`` writes its hand-off into ``build/eco/handoff/``
with the names of the table under Hand-off views, and
``make eco-handoff-changes`` lists which files differ from release 1.1's:

.. list-table::
   :header-rows: 1

   * - view
     - engine
     - top
   * - GDS
     - changed
     - changed (it holds the engines)
   * - LEF
     - same
     - same
   * - Liberty, both modes, SS, TT and FF
     - changed, by at most 0.01 ps in a few arcs
     - same
   * - netlist
     - changed (eight cells)
     - same
   * - SPEF
     - changed (the rerouted nets)
     - same
   * - scan chains, SDC
     - same
     - same

Release 1.3
-----------

Release 1.3 is a new implementation of both levels with release 1.2's ports,
pins, pin order and outlines. One difference is seen at the ports: an APB
access set up during the APB reset returns its register's read data and
``apb_pslverr``; release 1.2 returned 0 without an error. The release run is
R27 (commit ``9b0cd68``), which signs off both levels, and the release bars of
both levels pass. The engine carries 14 more clock gates, and the top carries
planned repeaters on the pass-through. Figures on the workload and at the
corners:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R22)
     - release 1.3 (R27)
   * - engine power, the top's charge for each engine
     - 77.995 mW
     - 76.293 mW
   * - engine setup at SS, hold at FF
     - +28.4 ps, +11.9 ps
     - +20.9 ps, +12.2 ps
   * - the top's own power
     - 64.15 mW
     - 52.42 mW
   * - block power
     - 688.15 mW
     - 662.77 mW
   * - top setup at SS, hold at FF in sign-off
     - met, +1.8 ps
     - met, +3.2 ps
   * - routed cells, engine and top
     - 29,832 and 75,481
     - 30,675 and 69,502

The engine's ``load_valid`` and ``cfg_valid`` ports now drive clock-gate
enables directly, besides their port registers, so the top's paths into them
keep the same 430 ps input budget and must also meet the gates' setup. The
registers behind those gates keep no value through a reset, and nothing reads
them before the first valid.

The hand-off views of release 1.3, as ``make handoff`` wrote them in R27
(bytes):

.. list-table::
   :header-rows: 1

   * - view
     - ``bp_engine``
     - ``sawfly_bp``
   * - GDS
     - 42,468,822
     - 208,053,036
   * - LEF
     - 91,279
     - 534,734
   * - netlist
     - 5,170,061
     - 8,490,045
   * - SPEF (one for every corner)
     - 38,515,148
     - 145,720,656
   * - Liberty, a mode and corner
     - 1,472,206 to 1,513,982
     - 6,635,299 to 7,041,933
   * - SDC, function and shift
     - 2,646 and 1,442
     - 5,275 and 2,976
   * - scan chain list
     - 522,153
     - 947,259

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - hold in shift mode
     - met with 3.2 ps to spare on ``s_vox_tdata[112]`` into its landing
       register (R27), which is thin
   * - global routing
     - the top's last global route ends 726 tracks over its adjusted
       capacity, although every net routes with no violation (R27)
   * - SRAM layout
     - the GDS cells of ``fakeram7_256x32`` are empty and must be replaced
       at the chip merge
   * - capture
     - ``test_mode`` high with ``scan_en`` low is not a timed mode
   * - drop at the bumps
     - the top's drop is signed off with each M9 strap fed along its length;
       fed at bumps 50 um apart the engines' load alone read 2.4% (R16), so
       the chip judges it again with its own bump positions
