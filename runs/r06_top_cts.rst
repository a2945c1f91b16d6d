R06 top clock tree
==================

``make sawfly_bp-cts`` against the abstract of the routed engine (R05), after
the RTL change that forms the output FIFO's next counts ahead of
``m_vox_tready``.

The tree runs from the clock multiplexer in the west ring to the channel flops
and the eight engine clock pins, balanced against the engines' own insertion
delay (212 to 283 ps at SS). Its latency is about 330 ps to the engine pins
and up to 660 ps to the flops in the channels. An earlier run against the
abstract of the placed engine, which has no tree and shows a 729 fF clock pin,
padded the whole tree to 580 to 612 ps and reached hold -63.8 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - place (R04 flow, this RTL)
     - cts
   * - setup WNS / TNS at SS
     - +21.9 ps / 0
     - -28.3 ps / -185 ps
   * - hold WNS / TNS at FF
     - -
     - -74.6 ps / -19.4 ns
   * - hold buffers
     - -
     - 12,325 (repair stopped at its limit)

The hold misses are port paths. An input's minimum delay is zero counted from
the mean clock arrival at the port registers, and the pass-through and stream
registers far from the tree's centre arrive up to 60 ps after that mean at FF,
for example::

   pt_in_data[904] -> u_north_pt.data_out[904]   arrival 369.9, clock 428.1   -74.6 ps (VIOLATED)

Sign-off also holds the port registers within 30 ps of the mean. The next fix
is a tree that balances the port registers on their own branches to the mean
arrival, instead of buffering each of about 2,500 port bits. A rebuild of both levels
from a clean checkout (CI's script, after the scan tie nets were renamed in the
engine) gave setup -33.6 ps (TNS -1.30 ns) at SS and hold -67.6 ps (TNS
-13.2 ns) at FF, so the figures move by a few picoseconds with the engine's
abstract. Setup is within 5% of the period in both. The top is listed under ``sawfly_bp:slack`` in
``signoff/pending``. Routing, GDS and the whole sign-off of the top are not
done.
