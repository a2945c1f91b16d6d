Sawfly-BP specification
=======================

Sawfly-BP is the backprojection block of a CT reconstruction accelerator. It
accumulates distance-driven backprojections of rebinned parallel-beam views into
a voxel image that streams through it. Eight view engines each hold one filtered
detector row of 1,024 channels and compute that view's contribution to four
adjacent voxels per cycle. The top forms the running integral of every incoming
row and loads it into one engine, adds the eight contributions to the incoming
partial sums and returns the sums. A 1,024-bit bus from the neighbouring forward
projector crosses the block with two register stages.

The block is closed on ASAP7 at 714 ps (1.4 GHz) at the SS corner (0.63 V,
100 C), with hold met at FF. Ports, registers and the behaviour seen at them are
given in the interface manual (Sawfly-BP interface). This document gives the
arithmetic, the pass rules, the microarchitecture with its exact cycle timing,
the clocks and resets, and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed as
     - requirements' estimate
     - synthesized (R21)
     - placed and routed (R21)
   * - view engine
     - ``bp_engine``
     - hardened partition, one abstract, instances ``u_engine_0`` to ``u_engine_7``
     - about 34,000 cells, 16 SRAM macros
     - 21,905 cells with ``LANES = 4``
     - 29,832 cells, 16 SRAM macros
   * - top
     - ``sawfly_bp``
     - top level
     - about 30,000 cells of its own
     - 35,820 cells
     - 75,481 cells

Eight routed engines (238,656 cells) and the routed top (75,481 cells) come
to 314,137 cells and 128 SRAM macros, against the requirements' figure of
about 300,000. The engine is built at the largest ``LANES`` the requirements
accept, so its synthesized count below the estimate is not a missing
function; the top's routed count is more than twice its synthesized count
because of its 9,421 hold cells and the buffers of the trees and of repair
(see the census below the clock budgets). The ``cells`` setting in each level's
limits file is the size against which sign-off judges the synthesized count,
set at twice each level's estimate as a ceiling; it does not restate the
estimate.

Engine ``k`` sits in row ``k / 4`` (row 0 north) and column ``k % 4``
(column 0 west). All eight instances are placed R0.

The sizing parameter is ``LANES``, the lanes per engine. The design is built
with ``LANES = 4``. The accepted range is 2 to 4. Two lanes would need a 2:1
pack into the four-voxel beat and would retire about 15.9 updates per cycle,
under the throughput goal. Three lanes would need a gearbox. Neither is built.

Arithmetic
----------

Samples and the running integral
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A detector row holds 1,024 signed 16-bit samples ``s[c]``. The top forms the
running integral modulo 2^32::

   I[0]   = 0
   I[c+1] = I[c] + sext(s[c])   mod 2^32,   c = 0 .. 1023

Modular arithmetic keeps every difference ``I[a] - I[b]`` exact for any span.

Boundaries
~~~~~~~~~~

Positions on the detector are in channels, as 32-bit two's complement numbers
with 12 fraction bits (1 channel = 4096). Voxel ``x`` of row ``y`` of a pass
(``x = 0 .. W-1``, ``y = 0 .. H-1``) lies between boundaries ``x`` and ``x+1``::

   b(y, j) = ROW_START + y * ROW_STEP + j * VOX_STEP   mod 2^32,   j = 0 .. W

Every term is a register of the view (see the interface manual). All sums wrap
modulo 2^32. The host keeps the boundaries within the range it means. An
engine forms them by addition only: ``ROW_STEP`` once per row and
``4 * VOX_STEP`` once per group.

Interpolated integral
~~~~~~~~~~~~~~~~~~~~~

For a boundary ``b`` read as a signed 32-bit number:

.. list-table::
   :header-rows: 1

   * - case
     - word read
     - ``F(b)``
   * - ``b < 0``
     - bank 0, address 0, low word
     - ``I[0] = 0``
   * - ``0 <= b < 1024 * 4096``
     - bank ``c mod 4``, address ``c / 4``, with ``c = b[21:12]``
     - ``I[c] + ((d * f) >>> 12)``
   * - ``b >= 1024 * 4096``
     - bank 3, address 255, high word
     - ``I[1024]``

with ``f = b[11:0]`` (unsigned) and ``d`` the low 17 bits of
``I[c+1] - I[c]`` read as a signed number. ``d`` equals the sample ``s[c]``.
The product ``d * f`` is exact (29 bits signed). ``>>>`` is an arithmetic shift,
so the fraction rounds toward minus infinity. The result is sign-extended and
added modulo 2^32. At the two clamps the fraction is taken as zero.

Difference and weight
~~~~~~~~~~~~~~~~~~~~~

For voxel ``x`` of row ``y``::

   D = F(b(y, x+1)) - F(b(y, x))            mod 2^32, read as signed 32-bit
   C = ((D * WEIGHT + 2^11) >>> 12)[31:0]

``WEIGHT`` is a signed 16-bit number with 12 fraction bits. The product is
exact (48 bits signed). Adding ``2^11`` before the arithmetic shift rounds
``D * WEIGHT / 4096`` to the nearest integer, and ``C`` is that integer
truncated to 32 bits. For a negative ``VOX_STEP`` the difference is the
negated footprint integral, so the weight carries the sign of the step.

When the low 12 bits of the product are exactly 0x800, ``D * WEIGHT / 4096``
lies halfway between two integers, and it rounds upward (toward plus infinity)
for either sign:

.. list-table::
   :header-rows: 1

   * - ``D``
     - ``WEIGHT``
     - ``D * WEIGHT``
     - ``C``
     - ``C`` in release 1.1
   * - 1
     - 0x0800 (0.5)
     - 0x800
     - 1
     - 0
   * - -1
     - 0x0800 (0.5)
     - -0x800
     - 0
     - -1

This rounding holds from release 1.2. Release 1.1 computes
``C = ((D * WEIGHT) >>> 12)[31:0]``, with no rounding constant, so the shift
alone rounds toward minus infinity. Each contribution is then low by about
half an LSB on average, and a voxel summed over ``N`` views is low by about
``N / 2`` LSB. The floor in the interpolation does not build up in the same
way, because it cancels on average in the difference ``D``, whereas the floor
of the weight stage does not. Rounding to nearest removes that bias,
except for about 1/8,192 LSB that the upward ties leave. Nothing else differs
between the two releases. The interpolation, the reduction, the latency of
every stage, the throughput, the ports, the registers and the timing of the
voxel stream are the same, cycle for cycle.

Result
~~~~~~

The result for a voxel is the incoming partial sum plus the contributions ``C``
of the engines enabled for the pass, modulo 2^32. A disabled engine contributes
zero.

Data flow
---------

Rows
~~~~

A detector row arrives as 64 beats on ``s_sino``. Channel ``16 n + j`` is in
bits ``16 j + 15`` to ``16 j`` of beat ``n``. ``s_sino_tdest`` on the first
beat selects the engine. The ingest sends four words per cycle, one per bank,
for channels ``4 a`` to ``4 a + 3`` at address ``a``. A beat therefore takes
four cycles, a row 256 cycles and eight rows 2,048 cycles.

Each engine holds two halves of row memory. One half (active) serves the
current pass. The other half (idle) takes the next row. A row is accepted only
while its engine's idle half is free. Otherwise the stream waits at the row's
first beat, with the engine's bit set in ``STATUS.SINO_WAIT``.

Views and sets
~~~~~~~~~~~~~~

A pass is one traversal of the image, ``W x H`` voxels in raster order, with
``W`` a multiple of 4 from 4 to 1,024 and ``H`` from 1 to 1,024. It combines up
to eight views, one per engine. A set is the image size and, for each engine,
the view's geometry, weight and enable. The host writes a set into the
registers and commits it. The committed set travels to every engine and to the
pop controller. Each of these holds a current set and a next set.

Pass rules
~~~~~~~~~~

The rules below let every engine change passes on its own, with no global
start.

1. An engine takes its next set into current once it has issued the last read
   of its current pass (or has no current pass), and either the next set is
   disabled or its idle half holds a loaded row.
2. Taking an enabled set swaps the halves. The loaded half becomes active and
   the old active half becomes idle and free for the next row. The ingest sees
   that half as free only after this swap.
3. Taking a disabled set swaps nothing and needs no row. The engine neither
   reads nor steps for that pass, pushes no words, and can take its following
   set at once.
4. The pop controller takes its next set once it has popped the last group of
   its current pass (or has none).
5. The core accepts a new commit only when all eight engines and the pop
   controller have taken the previous set. A set is therefore never overwritten
   while any unit still needs it.
6. Every engine's half select, geometry and weight change only between passes.
   The weight travels down the lane pipeline with each group, so the last
   groups of a pass keep their own weight after the engine has taken the next
   set.

The host must send, for each engine enabled in a set, exactly one row, in the
order of the sets: every row of a set before any row of a later set, and
within a set in any engine order. An engine disabled in a set takes no row for it. A row sent
for an engine whose idle half is already loaded waits, and holds every row
behind it, until that engine takes its next set.

Engine
------

Row memory
~~~~~~~~~~

Each half has four banks interleaved by channel. Bank ``b`` holds channel ``c``
(with ``c mod 4 = b``) at address ``c / 4``, as the word ``{I[c+1], I[c]}``.
The low word sits in one 256x32 macro and the high word in a second one with
the same address and enables, so one 64-bit word is one access. Two halves of
four banks of two macros give sixteen ``fakeram7_256x32`` macros per engine,
each behind the wrapper ``bp_sram_256x32``.

.. list-table::
   :header-rows: 1

   * - instance
     - half
     - bank
     - word
   * - ``u_row_memory.u_sram_a<b>_lo``, ``u_row_memory.u_sram_a<b>_hi``
     - A
     - ``b`` = 0 to 3
     - ``I[c]``, ``I[c+1]``
   * - ``u_row_memory.u_sram_b<b>_lo``, ``u_row_memory.u_sram_b<b>_hi``
     - B
     - ``b`` = 0 to 3
     - ``I[c]``, ``I[c+1]``

The macro is ``u_macro`` inside each wrapper. After reset half A is active
and half B idle. The idle half takes row loads
and the active half serves reads. A macro is never read and written in the same
cycle, and the active half is never written. The wrapper gates each macro's
clock with its chip enable.

Lane pipeline
~~~~~~~~~~~~~

Lane ``i`` (0 to 3) of group ``g`` works on voxel ``4 g + i``. A row of ``G =
W / 4`` groups has ``G + 1`` lookup groups. Group ``G`` (the extra lookup) reads
boundary ``W`` in lane 0 only. Its other lanes make no request.

.. list-table::
   :header-rows: 1

   * - stage
     - register at its end
     - work
   * - S0 step
     - issue register
     - boundaries ``b_i`` of the group to issue, stepped by ``4 * VOX_STEP``
       per group and restarted from the row start per row
   * - S1 arbitrate
     - macro address, request tags
     - bank, address, fraction and clamp of each lane (decoded at the S0 to S1
       transfer), one grant per bank in lane order, shared reads for equal
       words
   * - S2 read and gather
     - lane data register
     - macro access and the 8:1 gather over half and bank, in one cycle
   * - S3, S4 interpolate
     - ``F`` register
     - ``F(b)``
   * - S5 difference
     - ``D`` register
     - ``D_i = F(b_{i+1}) - F(b_i)``, lane 3 against lane 0 of the next group
   * - S6, S7 weight
     - contribution register
     - ``C_i``
   * - S8
     - output FIFO
     - one 128-bit word per group, lane ``i`` in bits ``32 i + 31`` to ``32 i``

Arbitration. In S1 each lane that still needs a read requests its bank and
address. The owner of a bank in a cycle is its lowest requesting lane. A lane
is granted when it owns its bank or requests the same address as the owner.
Granted lanes are served and leave the request set. The group completes S1 in
the cycle in which its last lanes are granted. Until then it stays in S1 and S0
holds. A lane served before the last cycle keeps its data in a hold register.

With a footprint of one channel or less, the four boundaries of a group lie
within four consecutive channels, which are four distinct banks or shared
words, so every group completes S1 in one cycle. A wider footprint can put two
lanes on one bank at different addresses, and the group then takes one extra
cycle for each further address on its busiest bank.

Issue. A group moves from S0 to S1 at the end of a cycle in which S1 is empty
or completes, and, for a word group (``g < G``), the engine's reserved count is
below the FIFO depth. The reserved count is the number of words in S1 to S8
and in the output FIFO. It rises when a word group enters S1 and falls when a
pop reads the FIFO. The extra lookup group is not counted and never waits for
it.

Difference. The ``F`` values of a group wait in S5 until the next group of the
same row reaches the ``F`` register. The extra lookup group completes the
row's last group and yields no word. Group 0 of a row completes nothing.

Weight. The rounding constant ``2^11`` is added as one more bit of the
multiplier's constant row, whose sign-extension bits all lie at bit 33 and
above, so S6 and S7 keep their rows, their registers and their two cycles.

Pass change. After the extra lookup group of the last row moves to S1, the
issue register is empty. In the next cycle the engine may take its next set
(pass rule 1). Taking an enabled set loads the issue register with group 0 of
row 0 of the new pass, so the new pass's first group moves to S1 one cycle
later. Group tags (half, weight, last-in-row) travel with the group.

Output FIFO depth
~~~~~~~~~~~~~~~~~

With every footprint at one channel or less, a word group enters S1 at the end
of cycle ``a``, completes S1 at the end of ``a + 1`` and its word is pushed in
cycle ``a + 10`` (the next group completes at ``a + 2``, and S2 to S8 take
eight cycles). The report reaches the pop controller in cycle ``a + 14``, its
credit counts from ``a + 15``, the pop reaches the engine in column ``k`` in
cycle ``a + 20 + k``, and the FIFO read lowers the reserved count at the end of
that cycle. Each word is therefore reserved for ``20 + k`` cycles, so the
farthest column (``k = 3``) needs 23 reserved words to issue a group every
cycle, and a depth of 24 to leave the issue unblocked. ``FIFO_DEPTH = 24``. At
23 the engines in column 3 stall one cycle in 24 within a row.

Clock gates
~~~~~~~~~~~

Every engine register is clocked through a gate (``bp_clock_gate``) except
344: the reset and port valids, the control state and counters, the
arbiter's S1 and request tag registers, the Booth digits of the fraction and
the FIFO pointers. A gate's enable is either the register's own load
condition, so that the gate alone holds the register, or a superset of it,
where the register keeps its load condition as a select and the gate only
stops its clock while no load could change it. In the workload the lane
stages are busy in about 78% of the cycles, the load port in about 5% and the
configuration port once a set, so the gates of the lane stages save about a
fifth of their registers' clock power and those of the ports and the pass
constants nearly all of it.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - enable
     - kind
   * - ``g_load[b].u_load_gate`` (``b`` = 0 to 3)
     - ``load_data_q`` word ``b``; gate 0 also ``load_addr_q``, ``load_last_q``
     - ``load_valid`` port
     - load condition, not forced on in reset
   * - ``u_cfg_gate``
     - ``cfg_*_q`` but ``cfg_valid_q``
     - ``cfg_valid`` port
     - load condition, not forced on in reset
   * - ``u_ctrl.u_boundary_gate``
     - ``issue_boundary``
     - an enabled set is taken, or a group issues other than the extra
       lookup group of the last row
     - load condition
   * - ``u_ctrl.u_row_gate``
     - ``row_boundary``
     - an enabled set is taken, or the extra lookup group of a row other
       than the last issues
     - load condition
   * - ``u_arbiter.u_weight_gate``
     - ``weight``, ``group_weight``
     - the issue's weight differs from ``weight``, or a group completes with
       ``weight`` differing from ``group_weight``
     - superset
   * - ``u_tags.u_weight_gate``
     - ``data_weight``, ``interp_weight``, ``fresh_weight``,
       ``waiting_weight``
     - a valid that loads one of them comes with a weight that differs from
       the one it holds
     - superset
   * - ``g_weight[i].u_weight.u_digit_gate``
     - Booth digits of the weight
     - the digits of ``waiting_weight`` differ from those held
     - superset
   * - ``u_fifo.u_read_gate``
     - ``read_data``
     - a pop in this cycle or the one before
     - superset
   * - ``u_interp_gate``, ``u_value_gate``, ``u_waiting_gate``,
       ``u_difference_gate``, ``u_product_gate``, ``u_contribution_gate``,
       ``u_lane_gate``
     - lane data, S3 to S7 registers
     - the stage valid or grant
     - load condition
   * - ``u_entry_gate``, ``u_next_gate``, ``u_current_gate``
     - FIFO entries, next and current set
     - a write to the entry, a set arriving, an enabled set taken
     - load condition

The weight changes only between passes, so the weight chain and the digits
are clocked for a few cycles a pass. Each weight register and the digits
leave reset at zero, so that these enables are known from the first cycle. The enables of the port gates come
straight from the ports. The gate needs about 63 ps of setup at SS and its
clock pin lies about 70 ps ahead of the registers it clocks, so these gates
take the port with no reset term, which is allowed because the registers
behind them have no reset. The load port has four gates, one a bank's word,
so that each drives a small branch and its clock pin stays close to the
registers' arrival.

Top
---

Stream input buffers
~~~~~~~~~~~~~~~~~~~~

``s_sino`` and ``s_vox`` each enter a two-beat skid buffer (``bp_skid``) built
from a landing register and one buffer entry. The landing register is loaded
with the beat's data and sideband bits in every cycle in which the registered
``tready`` is high, and its valid bit takes ``tvalid`` under the same enable.
No input pin of a stream reaches a register enable, and the consumer's take
reaches only the buffer valid and ``tready``. The buffer entry takes the word
shown at the head in every cycle, so it keeps the older beat while one is held
and receives the landed beat when that beat is not taken. The head shows the
buffer entry while it is valid and the landing register otherwise.

On the 260-bit sinogram beat the buffer valid is kept in 16 equal copies, one
for each 17-bit slice of the head select, so that no select net spans the whole
beat ahead of the ingest's prefix adders. ``tready`` is a register, high in a
cycle in which the buffer holds fewer than two beats and the unit is out of
reset. A beat taken in cycle ``n`` is at the head in cycle ``n + 1`` when the
buffer was empty or its only beat was taken in cycle ``n``, and beats leave in
the order they arrived.

.. list-table::
   :header-rows: 1

   * - register
     - width (sinogram, voxel)
     - loaded
   * - ``landing``
     - 260, 129
     - when ``tready`` is high
   * - ``landing_valid``
     - 1, 1
     - ``tvalid`` when ``tready`` is high
   * - ``buffer``
     - 260, 129
     - the head, every cycle
   * - ``buffer_valid``
     - 16, 1 (equal copies)
     - a beat is held and not taken
   * - ``in_ready`` (``tready``)
     - 1, 1
     - the buffer will not hold two beats

Every input pin of the two streams reaches the registers below. The
pass-through inputs land on stage 1 flops with no enable.

.. list-table::
   :header-rows: 1

   * - port
     - registers reached
   * - ``s_sino_tdata``, ``s_sino_tlast``, ``s_sino_tdest``
     - ``landing`` of the sinogram buffer, one flop a bit
   * - ``s_sino_tvalid``
     - ``landing_valid`` and ``in_ready`` of the sinogram buffer
   * - ``s_vox_tdata``, ``s_vox_tlast``
     - ``landing`` of the voxel buffer, one flop a bit
   * - ``s_vox_tvalid``
     - ``landing_valid`` and ``in_ready`` of the voxel buffer
   * - ``m_vox_tready``
     - the output register (``out_data``, ``out_last``, ``out_valid``), the read
       pointer, the FIFO count and the pop controller's reserved count
   * - ``pt_in_data``, ``pt_in_valid``
     - stage 1 of the pass-through, one flop a bit

``m_vox_tready`` has no landing register. The output register must show a new
word in the cycle after a transfer when the FIFO holds one, so the load of every
flop that drives ``m_vox_tdata`` depends on ``m_vox_tready`` in the cycle
before. A select between two registers in front of the pins would move that
load onto a single flop, but the output budget leaves no time for a gate after
the output register. The two next values of the read pointer, the FIFO count and
the reserved count are formed ahead of the read, so ``m_vox_tready`` meets them
at their last select.

Sinogram ingest (north ring)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_sino`` enters the stream input buffer. The ingest takes a beat from its
head and spends four cycles on it, one per load address. The prefix sums of a
beat are formed from the head as the beat is taken, so they follow the head
select of the buffer. It takes the first
beat of a row only when the ``s_sino_tdest`` engine's idle half is free in its
own view. It marks the half loaded when it sends the row's last word and free
when the engine's ``half_freed`` report arrives. The row ends after 64 beats,
counted from its first beat. ``s_sino_tlast`` is checked against that count: a
misplaced or missing TLAST sets ``STATUS.SINO_TLAST_ERR`` and changes nothing
else. ``s_sino_tdest`` is read on the first beat of a row only.

Configuration (west ring)
~~~~~~~~~~~~~~~~~~~~~~~~~

A commit copies the writable registers into a shadow in the APB domain and
raises a request. The request and acknowledge form a four-phase handshake
between ``pclk`` and ``clk`` through two-stage synchronizers. The core carries
the shadow, never the writable registers. The shadow takes no reset and its
clock gate opens only on a commit.

The core acknowledges a request when it is out of reset and all eight engines
and the pop controller have taken the previous set. It then copies the shadow
into its own set register and sends the set over the configuration bus, one
engine per cycle for engines 0 to 7. The pop controller collects the enables of
the eight beats and the image size of the last. The core marks all nine units
busy and clears each one when that unit reports that it has taken the set.

Pop controller and reduction (east ring and channels)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pop controller keeps a credit count for each engine: reports received less
pops sent. It pops in a cycle in which it has a current pass, every engine
enabled in that pass has a credit, the ``s_vox`` input buffer holds a beat and
the output path has room. A pop takes the head of the ``s_vox`` buffer, and the
take reaches only the buffer valid and ``s_vox_tready``, never the 129 data
flops. A pop goes to the engines enabled in the pass. The
others get none, but their reports are still counted. The controller counts
``G x H`` pops per pass, marks the last one, and then takes its next set.

The engines in each row form an adder chain flowing east. The channel east of
column ``k`` registers ``S(r, k) = S(r, k-1) + E(r, k)``, and pops reach column
``k`` one cycle after column ``k - 1``. An engine that is not popped presents
zero. The east ring adds the two row sums to the partial sum, which waits in a
delay line, and writes the result into the output FIFO. ``s_vox_tlast`` is
checked against the pass count: a mismatch sets ``STATUS.VOX_TLAST_ERR`` and
changes nothing else. ``m_vox_tlast`` marks the last beat of each pass.

Pass-through
~~~~~~~~~~~~

Stage 1 flops sit in the north ring next to each input pin and stage 2 flops in
the south ring next to each output pin. Bit ``i`` enters and leaves at the same
x. The stages take no reset, because the bus has no ready and a core reset must
not drop the neighbour's beats. ``pt_out_valid`` follows ``pt_in_valid`` two
cycles later at all times in function mode. Stage 1 data flops are not gated,
because ``pt_in_valid`` cannot reach gates spread over 500 um within the 320 ps
input budget. Stage 2 data flops are gated by the registered stage 1 valid, so
``pt_out_data`` holds the last valid beat while ``pt_out_valid`` is low.

Each data bit runs on M7 from its stage 1 flop to its stage 2 flop through two
buffers placed by the flow: a BUFx4f driver below the stage 1 flop and one
repeater in the horizontal channel at the bit's x, about 155 um of wire
apart. Repair leaves both spans alone until the global route gives their
wires, because the placement estimate takes M7 for about 2.6 times its
resistance and would buffer each bit five or six times.

Clock gating
~~~~~~~~~~~~

The top's registers other than those named above are clocked in every cycle.
Release 1.3 tried gates on the output FIFO entries, the configuration stages,
the commit slots, the load bus stages, the ingest, the skid buffers and the
partial-sum delay line (70 gates). The tree builder did not balance the gated
branches against the free ones: the gated registers in the east ring clocked
about 80 ps after the ungated port registers next to them, the port budgets,
which count from the mean arrival, moved with them, and ``s_vox`` inputs
missed setup by 17.5 ps (trial c13, R24). The gates were withdrawn, and the
top's power is recovered in its repeaters instead (see Power budget).

Cycle timing
------------

Cycle ``n`` is the core clock cycle that ends at rising edge ``n``. A register
written at that edge shows its new value in cycle ``n + 1``. In the table the
last column is the first cycle in which the effect is visible, for an event in
cycle ``n``. The reference model follows this table cycle by cycle.

.. list-table::
   :header-rows: 1

   * - from (cycle ``n``)
     - to
     - cycle
   * - beat taken from ``s_sino`` (``tvalid`` and ``tready``)
     - beat in the skid buffer
     - ``n + 1``
   * - ingest sends the word of address ``a``
     - load bus root register
     - ``n + 1``
   * - load bus root register
     - engine load port register (both rows)
     - ``n + 2``
   * - engine ``half_freed`` output
     - ingest sees the half free
     - ``n + 2``
   * - core copies the shadow (acknowledge rises)
     - configuration bus root, beat for engine ``e``
     - ``n + 1 + e``
   * - configuration bus root
     - configuration port register of engine in column ``k``
     - ``n + 2 + k``
   * - configuration bus root, beat for engine 7
     - pop controller's next set written
     - ``n + 6``
   * - engine ``took_set`` output, column ``k``
     - core clears the engine's busy bit
     - ``n + 2 + k``
   * - pop controller takes a set
     - core clears its busy bit
     - ``n + 6``
   * - engine ``push`` output
     - pop controller credit counts it
     - ``n + 5``
   * - pop decision
     - pop port register of engine in column ``k``
     - ``n + 5 + k``
   * - engine pop port register
     - engine output word
     - ``n + 1``
   * - engine output word, column ``k``
     - row sum ``S(r, k)``
     - ``n + 1``
   * - pop decision
     - result written into the output FIFO
     - ``n + 11``
   * - output FIFO holds a word and the output register is empty or taken
     - ``m_vox`` beat shown
     - ``n + 1``
   * - beat taken from ``s_vox``
     - beat in the skid buffer
     - ``n + 1``

Inside an engine, for a group that completes S1 in cycle ``m``, the lane data
register is written at the end of ``m + 1``, the S3 register at the end of
``m + 2`` and ``F`` at the end of ``m + 3``. When the next group of the row
completes S1 in cycle ``m'``, the group's ``D`` is written at the end of
``m' + 4``, its contribution at the end of ``m' + 6``, and the FIFO and the
``push`` output at the end of ``m' + 7``. The ``push``, ``took_set`` and
``half_freed`` outputs are single-cycle pulses from flip-flops.

The ingest loads a beat from the head of the skid buffer into its beat register
at the end of a cycle in which it is idle or sends the last word of its current
beat (and, for a row's first beat, sees the target's idle half free). It sends
the beat's four words in the four following cycles, in address order.

An engine's idle half counts as loaded from the cycle after its load port
register holds the word with ``load_last``, the same edge that writes address
255. The ingest marks a half loaded in the cycle in which it sends the row's
last word, so a following row for the same engine waits even when its first
beat is at the head of the skid buffer in that cycle. ``SINO_WAIT`` is rewritten
every cycle: it is one-hot on the head beat's ``tdest`` in a cycle in which the
ingest could load a row's first beat but the target half is loaded, and zero
otherwise. The ingest checks ``s_sino_tlast`` when it loads a beat into its beat
register, and the pop controller checks ``s_vox_tlast`` when a pop takes the
beat.

The output path has room when fewer than 16 pops are counted whose result has
not yet moved from the output FIFO into the output register. The count rises
with each pop decision and falls when a word moves into the output register.

An engine whose configuration port register holds a set in cycle ``n`` has it
in its next slot from ``n + 1``. When the extra lookup group of a pass's last
row moves to S1 at the end of cycle ``n``, the issue register is empty in cycle
``n + 1``. If pass rule 1 holds in that cycle, the set is taken at its end,
``took_set`` (and ``half_freed`` for an enabled set) is high in cycle
``n + 2``, and group 0 of the new pass is in the issue register in ``n + 2``.
An engine with no pass applies the same rule in every cycle. The pop controller
takes its next set at the end of a cycle in which it has no current pass, and
pops for it from the following cycle.

Reset registers
~~~~~~~~~~~~~~~

At every rising edge of the core clock, with ``req_sync`` the synchronized
commit request::

   sync1 <= rst_n
   sync2 <= sync1
   count <= !sync2 ? 63 : (count != 0 ? count - 1 : 0)
   root  <= !sync2 || count != 0 || (root && req_sync)
   d1    <= root
   d2    <= d1
   local <= d2          (one copy per unit; the engine's is its rst port register)

and at every rising edge of ``pclk``, with ``ack_sync`` the synchronized
acknowledge::

   psync1 <= presetn
   psync2 <= psync1
   pcount <= !psync2 ? 3 : (pcount != 0 ? pcount - 1 : 0)
   proot  <= !psync2 || pcount != 0 || (proot && ack_sync)
   plocal <= proot

The synchronizers take no reset. Each unit's ``local`` register is its reset. ``s_sino_tready`` and
``s_vox_tready`` are registers cleared by ``local``, so they rise at the
earliest one cycle after ``local`` falls. ``apb_pready`` is ``!plocal``. The
core's ``root`` is synchronized into the APB domain as the core-reset
indication.

Engine interface
~~~~~~~~~~~~~~~~

Every functional engine input is captured by a flip-flop at the port and every
output comes from a flip-flop. The test inputs (``test_mode``, ``scan_en``,
``scan_in``) have no port register, because they must act in the cycle they
are applied. ``load_valid`` and ``cfg_valid`` also drive the enables of the
clock gates of their ports' data registers, which take a word only in a cycle
in which its valid is high (see Clock gates).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - edge
     - function
   * - ``clk``
     - in
     - west
     - core clock, or the scan clock in shift mode
   * - ``rst``
     - in
     - west
     - synchronous reset, active high, third stage of the core reset pipeline
   * - ``load_valid``, ``load_last``, ``load_addr[7:0]``, ``load_data[255:0]``
     - in
     - north
     - four words for address ``load_addr`` of the idle half; word ``b`` in
       bits ``64 b + 63`` to ``64 b`` as ``{I[c+1], I[c]}``; ``load_last`` on
       address 255
   * - ``cfg_valid``, ``cfg_row_start[31:0]``, ``cfg_row_step[31:0]``,
       ``cfg_vox_step[31:0]``, ``cfg_weight[15:0]``, ``cfg_enable``,
       ``cfg_groups_m1[7:0]``, ``cfg_rows_m1[9:0]``
     - in
     - west
     - one set for the next slot
   * - ``pop``
     - in
     - east
     - read one word from the output FIFO
   * - ``out_data[127:0]``
     - out
     - east
     - the popped word in the cycle after the pop register, zero otherwise
   * - ``push``
     - out
     - east
     - one word written into the output FIFO
   * - ``took_set``, ``half_freed``
     - out
     - north
     - next set taken; idle half freed by an enabled set
   * - ``test_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - west
     - test controls and four scan chains

Throughput
----------

With every footprint at one channel or less no group stalls, and a row of
``G`` groups takes ``G + 1`` cycles in each engine. The block then retires
``32 G / (G + 1)`` voxel-view updates per cycle (31.5 at ``W = 256``),
provided a pass lasts longer than the 2,048 cycles that the next eight rows take
to load::

   H (W / 4 + 1) > 2,048 + 2

The two cycles are the swap at the pass change. Below that bound the block is
bound by loading, and retires ``8 W H / 2,048`` updates per cycle (16.0 at
``64 x 64``). A pass with fewer views retires proportionally fewer. Wider
footprints stall on bank conflicts. The goal is at least 31.0 updates per cycle
in the workload of two passes of ``256 x 64``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``core_clk``
     - ``clk``
     - 714 ps
     - asynchronous, at any phase and ratio, each at its period or slower
   * - ``apb_clk``
     - ``pclk``
     - 10 ns
     - asynchronous, at any phase and ratio, each at its period or slower
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - shift mode only

``clk`` and ``scan_clk``, and ``pclk`` and ``scan_clk``, meet in clock
multiplexers selected by ``test_mode``. At the engine level ``core_clk`` (mode
func) and ``scan_clk`` (mode shift) are both defined on the engine's ``clk``
port. The modes are func (``test_mode = 0``, ``scan_en = 0``) and shift
(``test_mode = 1``, ``scan_en = 1``). Setup uncertainty is 21 ps and hold
uncertainty 8 ps for every clock.

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception stands in the SDC of its mode with its reason. Those inside
one clock rest on a proof or a check that the project runs.

.. list-table::
   :header-rows: 1

   * - mode, level
     - exception
     - reason
     - proof or check
   * - func, both
     - no setup check to the registers' ``SI`` pins, at the top only from
       ``core_clk`` to the core registers
     - with ``scan_en`` low every register takes its functional input
     - equivalence of each level's final netlist with its RTL, which has no
       scan path, with ``scan_en`` held at 0 (``make equiv``)
   * - func, top
     - no setup check from ``scan_in``
     - the scan inputs reach only the engines' chains
     - as above, the engine compared at its pins at the top and proved
       alone
   * - func, top
     - ``core_clk`` to ``apb_clk`` and back bounded to 714 ps, no hold check
     - asynchronous clocks, crossing through synchronizers or held under the
       commit handshake
     - sign-off's crossings check
   * - func and shift, top
     - ``rst_n`` and ``presetn`` bounded to 714 ps, no hold check
     - asynchronous inputs that reach only their synchronizers' first stages
     - sign-off's crossings check
   * - shift, top
     - no hold check between the APB registers and the functional inputs
       (``D``) of the core registers, either way
     - ``scan_clk`` drives both trees, and with ``scan_en`` high every
       register takes its scan input
     - the scan shift simulation, which flushes every chain of the routed
       top in shift mode (``make scan-shift-sawfly_bp``)

Resets
~~~~~~

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the
pins. Flip-flops reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. Each reset is synchronized in its own domain by two stages
in the west ring and then stretched. Clock-gate enables are forced on while
their domain is in reset, so that gated registers see the reset. The shadow,
the pass-through stages and the engine's load and configuration port
registers are the exceptions, because none of them has a reset.

Core. The stretched core reset stays asserted for 64 cycles after the
synchronized ``rst_n`` is released, and beyond that until the core sees the
commit request low. The length covers a commit request that is unknown at
power-on. The APB domain drops it at most three ``pclk`` periods (30 ns) after
the core's ``root`` register rises, and the core's synchronizer brings it to
``root`` at most 46 cycles after that rise, whereas with ``rst_n`` at its
minimum the stretch ends 67 cycles (47.8 ns) after it, a margin of 21 cycles
(15 ns). The stretched reset then reaches every core unit (ingest,
configuration, pop controller, channel stages, east ring and the engines' port
registers) through exactly three register stages, so that every unit leaves
reset in the same cycle. A core reset clears every set, credit, FIFO and
pipeline in the core and the engines and marks both halves of every engine free
(half A active). It cancels a commit in flight: the core's reset is seen in the
APB domain, which drops the request and sets ``STATUS.CORE_RESET``. The host
then commits every set again and resends the rows.

APB. The stretched APB reset stays asserted for 4 ``pclk`` cycles after the
synchronized ``presetn`` is released, and beyond that until the APB domain sees
the acknowledge low. It clears the registers and drops the request. A commit
whose request the core had already seen is then either taken whole, from the
unreset shadow, or not taken at all. It is never taken twice or torn.

Minimum lengths at the pins: ``rst_n`` low for 4 ``clk`` cycles and
``presetn`` low for 4 ``pclk`` cycles. Shorter pulses may be missed. Both may
be asserted together or alone at any time. The pass-through is unaffected by
either.

No port accepts a transfer while the logic behind it is in reset.
``s_sino_tready``, ``s_vox_tready`` and ``m_vox_tvalid`` are low from the
cycle after the reset reaches their units until the stretched reset ends.
``apb_pready`` is low while the APB domain is in reset, so an APB access set up
then waits for it (Sawfly-BP interface manual, APB). A stream beat in flight at
the reset is lost. A transfer in the first cycle after a reset ends is taken
normally.

Scan
~~~~

Every flip-flop is a scan flop. Each engine has four chains and the top
sixteen, each top chain joining two engine chains with a share of the top's
flops, balanced within 10% and stitched by placement. A lockup latch sits
wherever a chain passes from one clock tree to another: between the top's tree
and an engine's, and between the APB and core trees of the top. Clock gates use
``scan_en`` on their test enable. The scan ports stand in the RTL, with the
outputs tied low until the chains are stitched after placement.

Floorplan
---------

The die is about 525 x 326 um (1.6:1) with the engines in two rows of four.
Each engine is about 116 x 145 um. A ring channel 12 um wide runs along every
edge, and three vertical channels and one horizontal channel, each 12 um, part
the engines. All top logic lives in those channels::

   width  = 12 + 4 x 116 + 3 x 12 + 12 = 524 um
   height = 12 + 2 x 145 + 12 + 12     = 326 um

.. list-table::
   :header-rows: 1

   * - region
     - holds
     - fill at placement, at most
   * - north ring
     - sinogram ingest, pass-through stage 1, load bus roots
     - 45%
   * - south ring
     - pass-through stage 2
     - 20%
   * - west ring
     - APB, crossings, reset synchronizers, clock multiplexers, scan ports,
       configuration bus root
     - 60%
   * - east ring
     - pop controller, last adder stage, partial-sum delay, output FIFO
     - 80%
   * - vertical channels
     - reduction chain stages of both rows, reset, report, pop and
       configuration stages
     - 25%
   * - horizontal channel
     - load bus to the south row, pass-through crossing
     - 20%

Fill is the area of the cells and taps placed in a region over the area of its
rows. The top's cells fill the rings and channels to about 26% on average at
placement, but not evenly. The east ring holds the output FIFO (16 words of
129 bits, 37% of the ring), the partial-sum delay line (14%), the port and
repair buffers (8%), the last adder stage (6%), the voxel input buffer (4%)
and the pop controller (2%), about 72% in all. The delay line is bit-sliced
along the east edge next to the FIFO and the ports, and moving it to a
vertical channel would add about 150 um of vertical wire to each bit in the
ring, whose vertical tracks are its shortest resource, so it stays. Each
region's figure is its placed fill with room for the tree stage, which adds
about four points in the rings, and the floorplan check holds every region to
it.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``s_sino_*``, ``pt_in_*``
   * - south
     - ``pt_out_*``
   * - east
     - ``s_vox_*``, ``m_vox_*``
   * - west
     - ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_*``,
       ``test_mode``

Inside an engine the sixteen macros form two bands of eight along its north and
south edges, half A north and half B south. Each bank's low and high macros
face each other across a shared pin channel, because the macro pins are on one
long edge on M4. The lanes, arbitration and gather sit in the middle band. The
engines route on M1 to M5 and bring their supply up to M5 straps, their power
pins. The top routes signals on M1 to M7 and keeps M8 and M9 for power. At both
levels M1 carries only the cells' pins and rails, and signal wires start on
M2, because a router wire on M1 across an input pin leaves the pin's via0
inside wider metal, which the kit's deck forbids (V0.M1.AUX.3). Bit
``i`` of the pass-through runs straight down on M7 over both engine rows.

Budgets
~~~~~~~

SRAM read at SS: 714 ps less 21 ps uncertainty, 240 ps clock to output (218 ps
in the view plus the 10% derate for a typical-only view), about 20 ps setup and
about 30 ps clock skew leave about 400 ps for at most 90 um of wire and the
8:1 gather. Figures on the SRAMs are estimates, because the macro has only a
typical view.

Area: an engine holds 5,618 um2 of macros. The outline follows from the
measured cell area at 63% utilization (cells, taps and macros over the core
area).

Static IR drop: at most 3% per rail in total, 1.0% in the engine and 2.0% in
the top, with 2.5 mW per SRAM macro on top of its Liberty power.

Vt mix: SLVT at most 28% of the cells at each level. LVT and RVT are free.

Engine clock latency and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine clock enters at ``clk`` on the west edge, at mid height, and
reaches 6,809 flops, 78 clock gates and 16 SRAM clock pins. 62 of the gates
clock 6,465 of the flops, and each of the other 16 clocks one macro. A port
path runs between the register nearest the mean clock arrival, from which the
port budgets count, and a port register. The two share no branch of the tree,
so the 5% derates take about a tenth of the insertion delay ``L`` off every
port path, from setup at SS and from hold at FF. Paths inside the engine get
the shared branches back and pay only below the point where their clocks part.

The port windows follow from the period:

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - what the port path has
     - what it must cover
   * - input setup
     - SS
     - 714 - 430 - 21 = 263 ps
     - input buffer, wire, hold delay, setup time, 0.1 ``L`` at SS, port
       skew
   * - input hold
     - FF
     - input buffer, wire, hold delay
     - 8 ps uncertainty, hold time, 0.1 ``L`` at FF, port skew

A hold delay cell takes about twice as long at SS as at FF, so every
picosecond that the derates take from hold at FF costs about two of the setup
window at SS. The budget is therefore:

- ``L`` at most 210 ps at SS and 125 ps at FF, so that the derates take at
  most 21 ps and 13 ps of each port path.
- Skew between registers at most 30 ps, the bound that the tree is built to.
- Port registers within 35.7 ps of the mean at every corner, the
  specification's 5% of the period.
- SRAM clock pins within 15 ps of the register mean. The read has about
  200 ps of setup to spare and the macro inputs about 60 ps, so an early SRAM
  clock costs little, but a late one adds delay at every input, where the
  view asks 50 ps of hold.

The floorplan sets how far ``L`` can fall. The farthest registers lie about
110 um from ``clk``, and at SS an LVT buffer with 20 to 60 um of wire takes 25
to 40 ps, so the trunk reaches the clock gates after three to four stages,
105 to 115 ps. The gates of the FIFO entries, the interpolators and the
control each clock 128 to 225 flops spread over up to 36 x 53 um, which takes
the gate and two buffer levels, about 100 ps at SS. ``L`` cannot fall much
below 200 ps at SS without more gates for these groups or a clock pin nearer
the middle of the block, and the budget leaves 10 ps over that for the routed
wires.

The north macros' clock pins lie at the far end of their pin channels, 43 um
from the logic band, and each is driven by a buffer in a fence beside it that
is placed before the tree is built.

The routed engine has a register latency of 208 ps at SS, 153 ps at TT and
122 ps at FF, with 16.6 ps of skew, 6.1 ps of port register skew and the SRAM
clock pins at 197 to 220 ps at SS (R14).

Top clock distribution
~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at ``clk`` on the west edge and passes the clock
multiplexer ``u_west_core_clock_mux`` in the west ring, at (0.6, 160.1) um,
level with the horizontal channel. One tree runs from there to the eight
engine clock pins and to every register and clock gate of the rings and
channels. ``apb_clk`` has a tree of its own in the west ring. Trunk nets, which
reach no register or engine pin, are routed on M6 and M7, whose resistance per
micron is about 60% of that of M5. The nets into registers and engine pins are
routed on M2 to M7.

Each engine clock pin is a sink whose insertion delay is the clock tree path
of the engine's timing view (``min_clock_tree_path`` and
``max_clock_tree_path``). The tree builder balances the engine's flops against
the top's registers from these figures, so a new engine abstract moves the
engine pins with no change to the flow. The pins lie on each engine's west
edge, 82.4 um above its bottom edge.

Latency budget
^^^^^^^^^^^^^^

A port budget counts from the mean clock arrival at the top's registers, and a
port path shares no clock path with the reference register. With the 5%
derates it loses 5% of the launch latency and 5% of the capture latency, about
a tenth of the tree latency ``L``. At FF the same share, with the 8 ps
uncertainty, is what each input's hold lacks before any skew, and it is
filled with hold buffers.

The floorplan bounds ``L`` from below. The farthest engine pins (engines 3
and 7, at x = 390.4 um) lie 478 um of Manhattan distance from the
multiplexer, and the registers must then wait for the engine's insertion
behind its pin, 206 ps at SS and 121 ps at FF at a sharp edge (the view's
clock tree path). A trunk that serves only the engine pins, one ``BUFx24``
buffer at each column of engines along the horizontal channel, reaches them in
222 to 238 ps at SS and 144 to 165 ps at FF once routed (R20, trial e8), so
the engines' flops, and the registers balanced to them, can sit at about
430 ps at SS and 275 ps at FF. The farthest registers, in the corners of the
east ring, lie 677 um away and are reached in about 300 ps at SS before their
leaf levels, so the engine bound is the larger. Release 1.1 takes the
budgets below from that bound, with 10 ps at each corner for the routed
leaves:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - mean latency at the top's registers, SS
     - at most 480 ps
     - at most 440 ps
   * - mean latency at the top's registers, FF
     - at most 310 ps
     - at most 285 ps
   * - derate cost on a port path, ``0.1 L``, SS and FF
     - 48 and 31 ps
     - 44 and 29 ps
   * - latency at the engine pins
     - the register latency less the engine's balanced insertion
     - as in 1.0

The tree builder does not reach this bound: rooted at the multiplexer, it
builds one tree over all sinks from the middle of the die, so the engine pins
come 261 to 273 ps after the multiplexer at SS (R19). R20 tried a distribution
built by hand instead (two trunks, register groups under root buffers, pads
balancing each branch at both corners). It met the latency budgets, 420.4 ps
at SS and 285.1 ps at FF in its best trial, but not the spread at FF, and the
east ring's port paths did not close (R20). Release 1.1 therefore keeps the
builder's tree, and its latency misses the budgets (see Achieved).

Skew budget
^^^^^^^^^^^

Registers on port paths must lie within 5% of the period (35.7 ps) of the
mean arrival at every corner. The tree is balanced at SS, and at FF the
branches with long wires arrive later than the rest, so the budget is 20 ps
either side of the mean at both corners for all registers, which leaves
15 ps of the window for routing.

Release 1.1 keeps 20 ps for all registers and holds the port registers to
10 ps of the mean at both corners, half of that, because every picosecond by
which a port register lies from the mean is padded with hold cells on its
inputs or outputs at FF.

Port registers are held to the mean. Building the registers behind ``pt_in``
and ``s_sino`` 20 ps early, to take the derate's share off their hold, cost
their setup more than it saved in hold buffers (R16).

Achieved
^^^^^^^^

The routed layouts of R21 give the figures below, read by flat timing (both
levels' routed netlists and parasitics, one corner a session) and by
``make clock-table`` on the hand-off views.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - SS
     - FF
   * - mean latency at the top's registers (10,897 on ``clk``)
     - at most 440 ps (SS), 285 ps (FF)
     - 501.8 ps, 61.8 ps over
     - 322.6 ps, 37.6 ps over
   * - spread of the top's registers
     - 20 ps either side of the mean
     - 474.9 to 529.0 ps, -26.9 and +27.2 ps
     - 299.3 to 351.4 ps, -23.3 and +28.8 ps
   * - spread of the port registers (2,604 on ``clk``)
     - within 10 ps of the mean (sign-off: 30 ps)
     - 474.9 to 528.8 ps about a mean of 499.9 ps
     - 299.3 to 351.3 ps about a mean of 321.4 ps
   * - arrival at the engines' clock pins
     - the register latency less the engine's insertion
     - 261.3 to 273.0 ps
     - 159.8 to 182.3 ps
   * - engine insertion behind its pin
     - about 200 ps at SS
     - 208.6 to 212.9 ps
     - 122.1 to 123.9 ps
   * - engines' flops against the top's mean
     - balanced
     - 15.9 to 29.1 ps earlier
     - 17.7 to 38.8 ps earlier

The release keeps the tree of release 1.0, so the latency and the spread miss
the budgets of 1.1 by up to 62 ps and 19 ps (port registers). Sign-off, which
holds every port register within 30 ps of the mean, passes at both levels,
and setup and hold close in flat timing (R21). R20's hand-built distribution
shows that the floorplan allows the latency budgets; what it lacks is a way
to keep the port registers of the east ring, reached over 500 um of trunk, on
the mean at both corners, since cell pads track the trunk's wires only to
0.52 to 0.63 of their delay at SS.

Hold cells and buffers of the routed netlists are counted by ``make census``
by the path or net they serve. A hold cell is an ``HB`` delay cell or a cell
that a hold repair put in; a port buffer that the repair resized to an ``HB``
cell counts as a hold cell. The release's layouts (R21) hold:

.. list-table::
   :header-rows: 1

   * - path or net
     - top, hold cells
     - top, other buffers
     - engine, hold cells
     - engine, other buffers
   * - clock tree
     - 0
     - 616
     - 0
     - 320
   * - scan enable and test mode
     - 0
     - 698
     - 0
     - 287
   * - scan chains
     - 1,194
     - 333
     - 1,825
     - 10
   * - port inputs (top: ``pt_in`` 2,522, ``s_sino`` 272, ``s_vox`` 100, others 19)
     - 2,913
     - 1,533
     - 800
     - 47
   * - port outputs (top: ``pt_out`` 2,222, ``apb`` 72)
     - 2,294
     - 1,195
     - 0
     - 132
   * - pass-through stages, load bus, configuration bus
     - 0
     - 10,833
     - -
     - -
   * - reduction chain
     - 882
     - 1,483
     - -
     - -
   * - engine or SRAM boundary
     - 2
     - 21
     - 469
     - 108
   * - other paths and design repair
     - 2,136
     - 1,063
     - 21
     - 333
   * - all
     - 9,421
     - 17,775
     - 3,115
     - 1,237

In the top the pass-through inputs and outputs take 4,744 hold cells: each of
the 1,024 bits loses about a tenth of the tree latency to the derates at FF on
its way in and out, and the registers behind them lie up to 27 ps from the
mean (R21). Of the 3,199 cells on other paths, 1,513 are driven from the APB
registers, among them paths into the shadow registers behind the APB clock
gate, whose branch is clocked later than the registers that feed it (R20). In
the engine the scan chains take 1,825, because a link from one flop's output
to the next flop's scan input has no logic to cover the skew between them, and
the SRAM inputs 469. The release before counted 10,056 hold cells in the top
on the same rules (R19's layout, rebuilt as R21 e17).

Power grid
~~~~~~~~~~

Both levels share one supply pair, ``VDD`` and ``VSS``. The engine brings its
supply up to M5 straps, which are its power pins, and the top carries it from
its M9 pins down to those straps and to the rails of the channel cells.

Engine grid
^^^^^^^^^^^

The engine's cells sit on M1 and M2 rails, which rise through stacked vias to
M5 straps 0.216 um wide. The straps alternate between the nets every 2.7 um,
so each net has 21 straps, one every 5.4 um, and every strap runs the full
142.56 um height of the engine. Each SRAM macro joins the straps from its M4
supply pins. The engine has no metal above M5 and takes its supply only where
the top lands on its straps.

Top grid
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width (um)
     - pitch of one net (um)
     - where
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
     - channels and rings
   * - M5
     - straps
     - 0.12
     - 2.7
     - channels and rings
   * - M6
     - stripes
     - 0.288
     - 10.8
     - whole die
   * - M6
     - a pair in each of the north and south rings
     - 0.288
     - one a ring
     - rings
   * - M6
     - landing bands of four stripes
     - 0.288
     - three a row of engines
     - engines
   * - M7
     - wide stripes, nets alternating
     - 0.544
     - 30.72
     - whole die
   * - M7
     - narrow pairs between pass-through bits
     - 0.16
     - about 7.6
     - engines
   * - M8
     - mesh
     - 1.6
     - 5.4
     - whole die
   * - M9
     - mesh, the supply pins
     - 1.6
     - 21.6
     - whole die

The M6 stripes land on every engine strap they cross with one
``via5_6_216_288`` of four cuts. A landing band is four M6 stripes (VDD, VSS,
VDD, VSS) 0.1 um apart, 1.452 um in all, at each engine's bottom edge, middle
and top edge, so that every strap is fed within 0.6 um of both its ends and
its middle. The regular M6 stripes take the offset that keeps them furthest
from the bands (3.69 um, at least 0.456 um clear). Each strap then has 19
landings a net, 399 a net in each engine, and both rows of engines land
alike. The bands end at the engines' outlines, since in the channels they
would only take the horizontal tracks of the channel logic.

The wide M7 stripes stand every 15.36 um, nets alternating, centred on the
die, and the pass-through bits take the free M7 tracks between them. A narrow
pair fills the middle tracks of two neighbouring pass-through slots every 17
slots, so that no pass-through or sinogram pin moves. The pairs skip the slots
of the sinogram pins over the middle of the north edge, and they end at the
engines' outlines. A ring channel that has a wide M7 stripe of one net only
gets one of the other net, VDD at x = 8.4 um in the west ring and VSS at
x = 508.112 um in the east ring.

Power budget
^^^^^^^^^^^^

Power is that of sign-off's workload run on the routed netlist of each level,
in the functional mode at TT, with the period of 0.714 ns over 10,598 cycles
and the parasitics of the final layout. Glitches are not counted. The engine's
macro group holds the SRAMs' own Liberty power (24.6 mW in R22) together with
the specification's 2.5 mW for each of its 16 macros (40 mW), so the engine's
logic, its power less the macro group, is 13.4 mW of 78.0 mW. The top charges
each engine 78.0 mW, the engine's own sign-off figure, which leaves 64.2 mW of
its 688.2 mW in the top's own cells.

Units are summed from sign-off's power of each instance. At the top, hold cells
and buffers are placed in the class that the buffer census gives them, by the
path or net they serve, and every clock buffer and clock gate counts with the
clock tree, except the SRAM wrappers' gates. Cells that carry no unit's name
(the synthesis cells at a level's root, and the smaller rows) are added up as
"other". The tables below are generated by ``make power-budget`` from run R22's
sign-off reports of both ECO configurations, with ``POWER_SIGNOFF_LEVEL`` set
to the sign-off folder of each (``build/signoff/bp_engine_eco`` and
``build/signoff/sawfly_bp_eco`` of that build), ``POWER_NETLIST_LEVEL`` to the
ECO's routed netlists (``build/eco/LEVEL/pnr/final.v``) and
``POWER_LEFS_sawfly_bp`` to the cell LEFs and the ECO engine's abstract.

The script stops if the instances do not add up to the report's internal,
switching and leakage power within 1 uW, if the power outside the instances is
not all in the macro group, or if the netlist and the power table name other
cells.

.. list-table:: Power groups of ``bp_engine`` (mW)
   :header-rows: 1

   * - group
     - mW
   * - power
     - 77.99
   * - internal power
     - 31.02
   * - switching power
     - 4.89
   * - leakage power
     - 2.08
   * - clock power
     - 2.70
   * - sequential power
     - 7.23
   * - combinational power
     - 3.49
   * - macro power
     - 64.57
   * - logic (power less macro)
     - 13.42

.. list-table:: Power of ``bp_engine`` by unit
   :header-rows: 1

   * - unit
     - mW
     - %
     - cells
   * - SRAM charge, 16 x 2.500 mW
     - 40.000
     - 51.3
     - 0
   * - SRAM macros, own Liberty power
     - 24.573
     - 31.5
     - 16
   * - lane interpolation (g_interp)
     - 3.357
     - 4.3
     - 3,897
   * - clock tree and clock gates
     - 2.673
     - 3.4
     - 368
   * - lane weight and product (g_weight)
     - 1.799
     - 2.3
     - 5,101
   * - output FIFO (u_fifo)
     - 1.079
     - 1.4
     - 4,873
   * - control and configuration (u_ctrl, cfg_*_q)
     - 0.904
     - 1.2
     - 3,180
   * - lane difference (u_diff)
     - 0.785
     - 1.0
     - 1,442
   * - gather crossbar and row memory control (u_row_memory)
     - 0.777
     - 1.0
     - 1,688
   * - lane arbiter (u_arbiter)
     - 0.610
     - 0.8
     - 720
   * - repair buffers
     - 0.551
     - 0.7
     - 1,592
   * - load path (load_*_q)
     - 0.482
     - 0.6
     - 266
   * - hold cells
     - 0.193
     - 0.2
     - 2,760
   * - other
     - 0.212
     - 0.3
     - 565
   * - total
     - 77.995
     - 100.0
     - 26,468

.. list-table:: Workload activity of ``bp_engine`` over 10,598 cycles of 0.714 ns
   :header-rows: 1

   * - item
     - mean (cycles)
     - measure
     - range
     - pins
   * - load path busy (load_valid)
     - 0.048 (512)
     - share of cycles
     - 0.048 to 0.048
     - 1
   * - load data bits (load_data)
     - 0.088
     - toggles per cycle
     - 0.004 to 0.200
     - 256
   * - lanes take a group (u_arbiter.group_valid)
     - 0.785 (8,320)
     - share of cycles
     - 0.785 to 0.785
     - 1
   * - output FIFO written (u_tags.contribution_valid)
     - 0.773 (8,192)
     - share of cycles
     - 0.773 to 0.773
     - 1
   * - output FIFO read (pop)
     - 0.773 (8,192)
     - share of cycles
     - 0.773 to 0.773
     - 1

.. list-table:: Power groups of ``sawfly_bp`` (mW)
   :header-rows: 1

   * - group
     - mW
   * - power
     - 688.15
   * - internal power
     - 34.42
   * - switching power
     - 29.48
   * - leakage power
     - 0.26
   * - clock power
     - 7.84
   * - sequential power
     - 23.12
   * - combinational power
     - 33.19
   * - macro power
     - 624.00
   * - top's own (power less engines)
     - 64.15

.. list-table:: Power of ``sawfly_bp`` by unit
   :header-rows: 1

   * - unit
     - mW
     - %
     - cells
   * - engines, 8 x 78.000 mW from the engine's sign-off
     - 624.000
     - 90.7
     - 8
   * - hold cells and buffers, pass-through stages
     - 18.813
     - 2.7
     - 4,915
   * - clock tree and clock gates
     - 7.836
     - 1.1
     - 649
   * - reduction output (u_east_output)
     - 4.403
     - 0.6
     - 7,410
   * - pass-through stage 2 (u_south_pt)
     - 3.520
     - 0.5
     - 2,050
   * - reduction adders (u_vch*_sum, u_east_sum_r*)
     - 3.382
     - 0.5
     - 4,588
   * - partial-sum delay (u_east_psum_delay)
     - 3.290
     - 0.5
     - 2,432
   * - hold cells and buffers, load bus
     - 3.281
     - 0.5
     - 3,873
   * - pass-through stage 1 (u_north_pt)
     - 3.027
     - 0.4
     - 1,025
   * - sinogram ingest (u_north_ingest)
     - 2.070
     - 0.3
     - 3,331
   * - configuration bus
     - 1.944
     - 0.3
     - 1,242
   * - APB side (u_west_*)
     - 1.742
     - 0.3
     - 6,477
   * - hold cells and buffers, pt_out_* outputs
     - 1.642
     - 0.2
     - 3,246
   * - other
     - 9.202
     - 1.3
     - 22,063
   * - total
     - 688.152
     - 100.0
     - 63,309

.. list-table:: Workload activity of ``sawfly_bp`` over 10,598 cycles of 0.714 ns
   :header-rows: 1

   * - item
     - mean (cycles)
     - measure
     - range
     - pins
   * - pass-through valid (pt_in_valid)
     - 0.747 (7,916)
     - share of cycles
     - 0.747 to 0.747
     - 1
   * - pass-through input bits (pt_in_data)
     - 0.500
     - toggles per cycle
     - 0.482 to 0.515
     - 1,024
   * - pass-through output bits (pt_out_data)
     - 0.373
     - toggles per cycle
     - 0.361 to 0.389
     - 1,024
   * - sinogram beats offered (s_sino_tvalid)
     - 0.391 (4,146)
     - share of cycles
     - 0.391 to 0.391
     - 1
   * - each engine's load path busy (load_valid)
     - 0.048 (512)
     - share of cycles
     - 0.048 to 0.048
     - 8
   * - load bus bits (load_data)
     - 0.088
     - toggles per cycle
     - 0.004 to 0.200
     - 2,048
   * - each engine's results (push)
     - 0.773 (8,192)
     - share of cycles
     - 0.773 to 0.773
     - 8
   * - partial sums offered (s_vox_tvalid)
     - 0.986 (10,447)
     - share of cycles
     - 0.986 to 0.986
     - 1
   * - sums returned (m_vox_tvalid)
     - 0.773 (8,192)
     - share of cycles
     - 0.773 to 0.773
     - 1

The activity is read from sign-off's own annotation of the workload run, per
pin, rather than from the case files. The testbench offers a pass-through beat
in three cycles of four at random and drives new random data in every cycle,
valid or not, so each ``pt_in_data`` bit toggles 0.50 times a cycle. The
registered output holds between beats and toggles 0.37 times a cycle. The
buffers that the router and the hold repair put on the pass-through nets are
the top's largest item (18.8 mW), ahead of its clock tree. Each engine's load
path is busy in 512 of the 10,598 cycles (4.8%), its lanes take a group in
78.5% of them, and its output FIFO is written and read in 77.3% (8,192
results).

Release 1.3 takes the largest items at their cause. The pass-through's
buffers came from a placement estimate that prices M7 at 2.6 times its
resistance, and the planned repeaters (Pass-through) bring them to 9.2 mW.
The engine's registers that load every cycle with unchanged data (the load
and configuration ports, the row and issue boundaries, the weight chain and
the FIFO's read register) take clock gates (Clock gates), and a looser skew
bound keeps the engine's tree at about 360 buffers. The SRAMs' charge is the
specification's fixed figure and is not a target. Run records R23 (baseline),
R24 (trials), R25 (candidate) and R26 (release runs) give the budget before
and after each step.

The budget of release 1.3 stands beside release 1.2's below, by sign-off's
power groups and by unit. The tables are generated by ``make power-compare``
with ``POWER_BEFORE`` set to the budgets of R22 (``make power-budget`` on that
run's sign-off folders, as above) and ``POWER_NAMES="1.2 1.3"``, from the
budgets that ``make power-budget`` wrote in R26. The engines' row of the top
holds each engine's charge, 78.000 mW in release 1.2 and 76.293 mW in release
1.3.

.. list-table:: Power groups of ``bp_engine``, 1.2 and 1.3 (mW)
   :header-rows: 1

   * - group
     - 1.2
     - 1.3
     - change
   * - power
     - 77.99
     - 76.29
     - -1.70
   * - internal power
     - 31.02
     - 29.77
     - -1.26
   * - switching power
     - 4.89
     - 4.45
     - -0.45
   * - leakage power
     - 2.08
     - 2.08
     - +0.00
   * - clock power
     - 2.70
     - 2.47
     - -0.23
   * - sequential power
     - 7.23
     - 5.95
     - -1.28
   * - combinational power
     - 3.49
     - 3.29
     - -0.20
   * - macro power
     - 64.57
     - 64.59
     - +0.01
   * - logic (power less macro)
     - 13.42
     - 11.71
     - -1.72

.. list-table:: Power of ``bp_engine`` by unit, 1.2 and 1.3 (mW)
   :header-rows: 1

   * - unit
     - 1.2
     - 1.3
     - change
     - cells, 1.2
     - cells, 1.3
   * - SRAM charge
     - 40.000
     - 40.000
     - -0.000
     - 0
     - 0
   * - SRAM macros, own Liberty power
     - 24.573
     - 24.587
     - +0.014
     - 16
     - 16
   * - lane interpolation (g_interp)
     - 3.357
     - 3.390
     - +0.033
     - 3,897
     - 3,893
   * - clock tree and clock gates
     - 2.673
     - 2.438
     - -0.235
     - 368
     - 426
   * - lane weight and product (g_weight)
     - 1.799
     - 1.689
     - -0.110
     - 5,101
     - 5,343
   * - output FIFO (u_fifo)
     - 1.079
     - 1.027
     - -0.052
     - 4,873
     - 4,835
   * - control and configuration (u_ctrl, cfg_*_q)
     - 0.904
     - 0.419
     - -0.486
     - 3,180
     - 2,950
   * - lane difference (u_diff)
     - 0.785
     - 0.770
     - -0.015
     - 1,442
     - 1,504
   * - gather crossbar and row memory control (u_row_memory)
     - 0.777
     - 0.741
     - -0.035
     - 1,688
     - 1,692
   * - lane arbiter (u_arbiter)
     - 0.610
     - 0.553
     - -0.056
     - 720
     - 774
   * - repair buffers
     - 0.551
     - 0.383
     - -0.168
     - 1,592
     - 1,521
   * - load path (load_*_q)
     - 0.482
     - 0.044
     - -0.438
     - 266
     - 266
   * - hold cells
     - 0.193
     - 0.112
     - -0.081
     - 2,760
     - 3,285
   * - lane tags (u_tags)
     - 0.122
     - 0.020
     - -0.102
     - 189
     - 279
   * - other
     - 0.065
     - 0.093
     - +0.028
     - 360
     - 511
   * - SRAM wrappers and their clock gates
     - 0.026
     - 0.029
     - +0.003
     - 16
     - 16

.. list-table:: Power groups of ``sawfly_bp``, 1.2 and 1.3 (mW)
   :header-rows: 1

   * - group
     - 1.2
     - 1.3
     - change
   * - power
     - 688.15
     - 663.53
     - -24.62
   * - internal power
     - 34.42
     - 30.43
     - -3.98
   * - switching power
     - 29.48
     - 22.57
     - -6.91
   * - leakage power
     - 0.26
     - 0.19
     - -0.07
   * - clock power
     - 7.84
     - 8.48
     - +0.64
   * - sequential power
     - 23.12
     - 23.18
     - +0.06
   * - combinational power
     - 33.19
     - 21.53
     - -11.67
   * - macro power
     - 624.00
     - 610.34
     - -13.66
   * - top's own (power less engines)
     - 64.15
     - 53.19
     - -10.96

.. list-table:: Power of ``sawfly_bp`` by unit, 1.2 and 1.3 (mW)
   :header-rows: 1

   * - unit
     - 1.2
     - 1.3
     - change
     - cells, 1.2
     - cells, 1.3
   * - engines
     - 624.000
     - 610.344
     - -13.656
     - 8
     - 8
   * - hold cells and buffers, pass-through stages
     - 18.813
     - 9.173
     - -9.640
     - 4,915
     - 2,057
   * - clock tree and clock gates
     - 7.836
     - 8.475
     - +0.639
     - 649
     - 612
   * - reduction output (u_east_output)
     - 4.403
     - 4.404
     - +0.000
     - 7,410
     - 7,774
   * - pass-through stage 2 (u_south_pt)
     - 3.520
     - 2.530
     - -0.990
     - 2,050
     - 2,050
   * - reduction adders (u_vch*_sum, u_east_sum_r*)
     - 3.382
     - 3.419
     - +0.037
     - 4,588
     - 4,686
   * - partial-sum delay (u_east_psum_delay)
     - 3.290
     - 3.205
     - -0.085
     - 2,432
     - 2,432
   * - hold cells and buffers, load bus
     - 3.281
     - 3.166
     - -0.115
     - 3,873
     - 3,808
   * - pass-through stage 1 (u_north_pt)
     - 3.027
     - 2.947
     - -0.080
     - 1,025
     - 1,025
   * - sinogram ingest (u_north_ingest)
     - 2.070
     - 2.087
     - +0.017
     - 3,331
     - 3,267
   * - configuration bus
     - 1.944
     - 1.925
     - -0.019
     - 1,242
     - 1,243
   * - APB side (u_west_*)
     - 1.742
     - 1.740
     - -0.001
     - 6,477
     - 6,462
   * - hold cells and buffers, pt_out_* outputs
     - 1.642
     - 1.398
     - -0.244
     - 3,246
     - 3,148
   * - sinogram skid (u_north_sino_skid)
     - 1.462
     - 1.563
     - +0.101
     - 831
     - 865
   * - hold cells and buffers, reduction chain
     - 1.492
     - 1.232
     - -0.261
     - 2,365
     - 1,796
   * - hold cells and buffers, pt_in_* inputs
     - 1.427
     - 1.356
     - -0.071
     - 3,539
     - 3,870
   * - other
     - 1.199
     - 1.092
     - -0.107
     - 5,077
     - 4,685
   * - load bus (u_north_load_r0, u_hch_load_r1)
     - 1.022
     - 1.024
     - +0.002
     - 568
     - 567
   * - hold cells and buffers, other paths, design repair
     - 0.876
     - 0.803
     - -0.072
     - 3,199
     - 3,879
   * - voxel stream skid (u_east_vox_skid)
     - 0.625
     - 0.628
     - +0.003
     - 393
     - 405
   * - pop and push control
     - 0.412
     - 0.431
     - +0.018
     - 648
     - 664
   * - hold cells and buffers, s_sino_* inputs
     - 0.235
     - 0.254
     - +0.019
     - 516
     - 586
   * - hold cells and buffers, scan chains
     - 0.163
     - 0.128
     - -0.035
     - 1,527
     - 1,400
   * - hold cells and buffers, s_vox_* inputs
     - 0.151
     - 0.083
     - -0.067
     - 222
     - 189
   * - hold cells and buffers, m_vox_* outputs
     - 0.091
     - 0.089
     - -0.002
     - 132
     - 172
   * - hold cells and buffers, apb_* inputs
     - 0.028
     - 0.025
     - -0.003
     - 163
     - 153
   * - hold cells and buffers, configuration bus
     - 0.015
     - 0.010
     - -0.005
     - 2,045
     - 2,036
   * - hold cells and buffers, s_sino_* outputs
     - 0.003
     - 0.001
     - -0.002
     - 2
     - 2
   * - hold cells and buffers, engine boundary
     - 0.001
     - 0.001
     - -0.001
     - 23
     - 16
   * - hold cells and buffers, scan enable and test mode
     - 0.000
     - 0.001
     - +0.001
     - 698
     - 690
   * - hold cells and buffers, s_vox_* outputs
     - 0.000
     - 0.000
     - -0.000
     - 2
     - 1
   * - hold cells and buffers, m_vox_* inputs
     - 0.000
     - 0.000
     - +0.000
     - 4
     - 3
   * - hold cells and buffers, apb_* outputs
     - 0.000
     - 0.000
     - -0.000
     - 107
     - 70
   * - hold cells and buffers, rst_n, presetn inputs
     - 0.000
     - 0.000
     - +0.000
     - 2
     - 3

Static drop
^^^^^^^^^^^

The specification's limit is 3% a rail, shared as 1.0% in the engine and 2.0%
in the top. The two levels are judged apart, each against its own share:

- the engine is fed at its landings, which ``make engine-landings`` reads from
  the top's floorplan as the engine's power sources, so its share includes the
  drop along its straps;
- the top is fed over its 24 M9 straps a net, each held at the supply along
  its whole length, and each engine counts as a macro that draws its own run's
  power.

In the top's analysis an engine's current enters at the centres of its pin
shapes. Each strap is drawn as one full-height rectangle with a 24 nm cap at
each end, so each engine draws its 111.7 mA a net at the two ends and the
middle of its 21 straps, which is where the landing bands stand. The engine's
own run spreads the same current along the straps, as its cells draw it.

.. list-table::
   :header-rows: 1

   * - level, net
     - drop
     - worst place
   * - ``bp_engine``, VDD
     - 3.79 mV (0.54%)
     - ``clkbuf_leaf_38_clk`` (1.2, 66.7)
   * - ``bp_engine``, VSS
     - 2.98 mV (0.43%)
     - ``clkbuf_leaf_36_clk`` (112.6, 61.6)
   * - ``sawfly_bp``, VDD
     - 9.59 mV (1.37%)
     - ``u_engine_6`` (322.9, 83.3)
   * - ``sawfly_bp``, VSS
     - 10.9 mV (1.55%)
     - a clock buffer in the north ring (265.8, 311.9)

The top's figure holds only for a chip grid that feeds every M9 strap along
its length. Fed at discrete bumps the same grid drops more. With 16 um pads on
the M9 straps and each rail's bumps 50 um apart, the engines' load alone gave
17.0 mV (2.4%) on VDD, and 12.4 mV (1.8%) with bumps 30 um apart, against
9.6 mV with ideal straps. The drop must be judged again with the chip's bump
or pad positions as the top's power sources before its share can be taken as
met.

The figures are those of the release run's sign-off (R21) at both levels.

RTL freeze
----------

The RTL was frozen at commit ``eda6990``, after the routed layouts of both
levels, their whole sign-off runs, the scan shift simulation, flat timing and
the four-state reset check had been run on it. From then on an RTL change
needs a reason from a report, a review or a failing test, and is recorded with
it. The outline is fixed with it:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
   * - ``bp_engine``
     - 114.156 x 142.560 um
     - 113.076 x 141.480 um
   * - ``sawfly_bp``
     - 516.588 x 321.120 um
     - engines and 12 um channels, as above

Four RTL changes have been made since the freeze: the stream input buffers,
the weight stage's rounding, the engine's clock gates and the APB register
file's loading in reset, each described below. The routed top's whole sign-off
run (R12, third run) missed setup at SS on 44 input paths from ``s_vox`` into
the skid buffer, whose head enables ``s_vox_tvalid`` and the pop controller's
take both reached. The stream input buffers were rebuilt as described in
Stream input buffers, with the same cycle behaviour at their ports, and the
testbench, the reference model and the equivalence setup were left unchanged
(R13).

Release 1.2 changed the rounding of the weight stage (see Difference and
weight) as an ECO on release 1.1's databases, with the change to the RTL, the
model and the testbench as a patch applied to a copy of them. From release
1.3 the rounding is part of the RTL, the model and the testbench themselves,
and both levels are implemented anew from them.

Release 1.3 adds clock gates to the engine (see Clock gates) to cut its logic
power on the workload, the sign-off power less the macros' fixed figure, from
13.42 mW (R22) by at least 10%, to at most 12.08 mW. The clock gates leave
the cycle behaviour at every port, the testbench, the cases and the reference
model as they were in release 1.2. Each gate's reason is the power that R22's
sign-off gives to the registers it clocks:

.. list-table::
   :header-rows: 1

   * - gate
     - registers clocked every cycle in R22
     - R22 power
   * - load port
     - 265
     - 0.48 mW
   * - configuration port
     - 131
     - 0.22 mW
   * - ``row_boundary``
     - 128, loaded once a row
     - 0.21 mW
   * - ``issue_boundary``
     - 128, loaded on about 78% of the cycles
     - 0.29 mW
   * - weight chain and digits
     - 192, changed once a pass
     - 0.33 mW
   * - ``read_data``
     - 128, loaded on about 78% of the cycles
     - 0.26 mW

Release 1.3 also changes the APB register file, which now loads read data and
``apb_pslverr`` in each cycle of the APB reset in which an access is set up,
so that access returns its register's read data and error where release 1.2
returned 0 without an error (R27). The reference model's APB decode changes
with it, the bench gains a case for such accesses (``make apb-reset-test``),
and the locked cases and their expected outputs are unchanged.
