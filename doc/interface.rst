Sawfly-BP interface
===================

This manual gives what is seen at the ports and registers of ``sawfly_bp``,
fully enough to verify the block from it. The arithmetic, the pass rules and
the cycle timing are in the Sawfly-BP specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 714 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``s_sino_tdata``
     - in
     - 256
     - ``clk``
     - sixteen signed 16-bit samples, channel ``16 n + j`` in bits ``16 j + 15`` to ``16 j`` of beat ``n``
   * - ``s_sino_tvalid``, ``s_sino_tready``
     - in, out
     - 1
     - ``clk``
     - AXI4-Stream handshake
   * - ``s_sino_tlast``
     - in
     - 1
     - ``clk``
     - last (64th) beat of a row
   * - ``s_sino_tdest``
     - in
     - 3
     - ``clk``
     - target engine, read on a row's first beat
   * - ``s_vox_tdata``
     - in
     - 128
     - ``clk``
     - four 32-bit partial sums, voxel ``4 k + i`` of the pass in bits ``32 i + 31`` to ``32 i`` of beat ``k``
   * - ``s_vox_tvalid``, ``s_vox_tready``, ``s_vox_tlast``
     - in, out, in
     - 1
     - ``clk``
     - handshake, last beat of a pass
   * - ``m_vox_tdata``
     - out
     - 128
     - ``clk``
     - four 32-bit results, same order as ``s_vox``
   * - ``m_vox_tvalid``, ``m_vox_tready``, ``m_vox_tlast``
     - out, in, out
     - 1
     - ``clk``
     - handshake, last beat of a pass
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 1024, 1
     - ``clk``
     - pass-through input, no ready
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 1024, 1
     - ``clk``
     - pass-through output, two cycles after the input
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, word aligned
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - ready (low in APB reset), error
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 10 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan enable; test mode selects ``scan_clk`` for every clock
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - ``scan_clk``
     - sixteen scan chains

View engine ports
~~~~~~~~~~~~~~~~~

Each engine (``bp_engine``) registers its load and configuration words only
in a cycle in which the word's valid is high. ``load_valid`` and ``cfg_valid``
reach the enables of those registers' clock gates with no register between,
so they must be driven within the engine's input budget of 430 ps in
``core_clk`` like every other engine input, and the words on ``load_data``,
``load_addr``, ``load_last`` and ``cfg_*`` are ignored in any other cycle.
The engine's ports and timing are given in the Sawfly-BP specification
(Engine interface).

Streams
-------

Every AXI4-Stream input enters a two-beat skid buffer, so ``tready`` is a
register output. ``s_sino_tready`` and ``s_vox_tready`` are high in a cycle in
which the buffer holds fewer than two beats and the unit is out of reset.
``m_vox`` leaves from an output register fed by the output FIFO. A beat is
transferred at a rising edge with ``tvalid`` and ``tready`` both high. Data and
``tlast`` of ``m_vox`` hold while ``m_vox_tvalid`` is high and ``m_vox_tready``
low. The block drives ``m_vox`` only in the order of the pass and never
reorders beats.

Sinogram stream. A row is 64 beats. The row boundaries come from a count of
beats that starts at the first beat after reset. ``s_sino_tlast`` is expected
on beat 63 of each row. TLAST high on another beat, or low on beat 63, sets
``STATUS.SINO_TLAST_ERR``. The beats are still taken as counted. A row whose
target engine's idle half is loaded waits at its first beat, with the engine's
bit set in ``STATUS.SINO_WAIT``, until the engine takes its next set. That beat
and the next one wait in the skid buffer, and ``tready`` falls once the buffer
is full. Rows behind it wait too.

Partial sums. One beat is taken for each group of every pass, in raster order,
``G x H`` beats a pass. ``s_vox_tlast`` is expected on the pass's last beat.
A mismatch sets ``STATUS.VOX_TLAST_ERR``, and the pass boundaries still come
from the count. Partial sums are taken only for a pass that the pop controller
has begun, so beats sent before any set was committed wait in the skid
buffer, which takes two of them.

Results. ``m_vox`` carries one beat for each ``s_vox`` beat, in the same order.
``m_vox_tlast`` is high on the last beat of each pass. Back-pressure on
``m_vox`` stops the pops, then the engines, then both input streams.

Each result is the partial sum plus the contribution of every engine enabled
in the pass, modulo 2^32. An engine's contribution is its difference ``D``
for the voxel (the footprint integral, negated for a negative ``VOX_STEP``)
times ``WEIGHT``, shifted right by 12 bits (Sawfly-BP specification,
Difference and weight). Its rounding depends on the release:

.. list-table::
   :header-rows: 1

   * - release
     - contribution rounded
     - at a tie (low 12 product bits 0x800)
   * - 1.1
     - toward minus infinity, about half an LSB low on average
     - downward
   * - 1.2
     - to nearest
     - upward, for either sign

The ports, the registers, ``WEIGHT`` and its format, and the timing of every
beat are the same in both releases.

Pass-through. ``pt_out_valid`` in cycle ``n + 2`` equals ``pt_in_valid`` in
cycle ``n``, at all times in function mode, through any reset. ``pt_out_data`` in cycle
``n + 2`` equals ``pt_in_data`` in cycle ``n`` when ``pt_in_valid`` was high,
and otherwise holds its previous value.

APB
---

Out of reset the APB port has no wait states, and a transfer is one setup and
one access cycle. ``apb_pready`` is low while the APB domain is in reset, so no
transfer completes then. An access set up during the APB reset waits for
``apb_pready`` and is then taken normally. Read data and ``apb_pslverr`` are
registered in the setup cycle, and an access that waits is registered again in
each cycle of the reset. A write takes effect at the end of the access cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - [0] ``COMMIT``: write 1 to commit the registers as one set; reads 0
   * - 0x004
     - ``STATUS``
     - R, W1C
     - 0
     - [0] ``COMMIT_PENDING``; [1] ``CORE_RESET`` (write 1 to clear); [2]
       ``SINO_TLAST_ERR``; [3] ``VOX_TLAST_ERR``; [4] ``SINO_WAITING``, high
       while ``SINO_WAIT`` is not zero; [15:8] ``SINO_WAIT``, one bit for the
       engine that the sinogram stream waits for
   * - 0x008
     - ``IMG_SIZE``
     - RW
     - 0
     - [7:0] ``GROUPS_M1`` = W / 4 - 1; [25:16] ``ROWS_M1`` = H - 1
   * - 0x100 + 0x20 e
     - ``ROW_START`` of engine ``e``
     - RW
     - 0
     - [31:0] boundary 0 of row 0, channels with 12 fraction bits
   * - 0x104 + 0x20 e
     - ``ROW_STEP``
     - RW
     - 0
     - [31:0] row start step per row
   * - 0x108 + 0x20 e
     - ``VOX_STEP``
     - RW
     - 0
     - [31:0] boundary step per voxel
   * - 0x10C + 0x20 e
     - ``WEIGHT``
     - RW
     - 0
     - [15:0] signed, 12 fraction bits
   * - 0x110 + 0x20 e
     - ``ENABLE``
     - RW
     - 0
     - [0] the engine takes part in the pass

Unused bits read 0 and ignore writes. A read or write of any other offset
returns ``apb_pslverr`` high, reads 0 and changes nothing. Read data of a
write transfer is 0.

``STATUS`` bits 2 to 15 come from the core domain through two-stage
synchronizers and lag it by two or three ``pclk`` cycles. ``SINO_TLAST_ERR``
and ``VOX_TLAST_ERR`` are sticky and cleared only by a core reset.
``CORE_RESET`` is set in every cycle in which the synchronized core reset is
seen, and a write of 1 clears it once the core is out of reset.

Commit
~~~~~~

A write of 1 to ``CTRL.COMMIT`` while ``COMMIT_PENDING`` is low copies
``IMG_SIZE`` and all engine registers into a shadow and raises
``COMMIT_PENDING``. While the APB domain sees the core in reset (until up to
three ``pclk`` cycles after the core leaves it), a commit is accepted and
dropped at once. ``COMMIT_PENDING`` then stays low and ``CORE_RESET`` shows why. The core takes the set from the shadow when all engines
and the pop controller have taken the previous set, and ``COMMIT_PENDING``
falls once the handshake has returned to rest. A commit takes at least about
six ``pclk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - commit while the APB domain sees the core in reset (until up to three
       ``pclk`` cycles after the core leaves it)
     - accepted and dropped at once; ``COMMIT_PENDING`` stays low and
       ``CORE_RESET`` shows why
   * - commit while ``COMMIT_PENDING`` is high
     - refused with ``apb_pslverr``; the pending set is unchanged
   * - register writes while a commit is pending
     - accepted; they change the registers only, and go into the next commit
   * - row for an engine whose idle half is loaded
     - the stream waits at the row's first beat; ``SINO_WAIT`` shows the
       engine; the row is loaded once the engine takes its next set
   * - TLAST misplaced on ``s_sino``
     - ``SINO_TLAST_ERR``; rows still end every 64 beats
   * - TLAST misplaced on ``s_vox``
     - ``VOX_TLAST_ERR``; passes still end every ``G x H`` beats;
       ``m_vox_tlast`` follows the count
   * - set with an engine disabled
     - that engine takes no row, no pop and adds zero; its set retires at once
   * - set with no engine enabled
     - partial sums pass through unchanged, one beat per group
   * - ``rst_n`` alone, in traffic
     - every set, row, credit and word in the core is dropped; beats in flight
       on ``s_sino``, ``s_vox`` and ``m_vox`` are lost; a commit in flight is
       cancelled and ``CORE_RESET`` is set; APB registers keep their values;
       the pass-through is unaffected
   * - ``presetn`` alone, in traffic
     - APB registers clear; a commit in flight is either taken whole by the
       core or dropped, never torn or taken twice; the core's passes go on.
       The registers do not show which, so the host resets the core as well
       and commits every set again
   * - both resets
     - as both above; the block starts empty
   * - transfer in the first cycle after a reset ends
     - taken normally
