R04 top placement
=================

The top was floorplanned from the engine abstract of the re-placed engine
(114.156 x 142.56 um, ideal clocks) and its channel logic placed by region
(``make sawfly_bp-place``), at SS with ideal clocks.

The first placement, without setup repair, missed by far: WNS -420 ps and TNS
-281 ns. The worst paths were broadcasts with no register near their loads:
the ``s_vox`` skid buffer's load enable to 128 flops spread over the east
ring's 322 um, the same in the north skid buffer, and the reset fan-out to
every unit. ``repair_design`` fixes slew only, so it built chains of small
buffers there. Setup repair now runs in the place stage, and its new buffers
take the region of the cells they serve.

.. list-table::
   :header-rows: 1

   * - figure
     - without setup repair
     - with setup repair
   * - WNS / TNS at SS
     - -420 ps / -281 ns
     - 0 / 0
   * - worst path
     - ``u_east_vox_skid.count[1]`` to ``head[*]``
     - ``m_vox_tready`` to ``u_east_pop.reserved[4]``, +22.0 ps

Die 518.7 x 322.2 um (1.61:1), rings and channels 12.00 um or less. Channel
utilization after placement::

   channel       size_um   cells util_pct    wns_ps
   north    492.59x12.00   10424     29.7      26.7
   south    492.59x12.00    4181      9.7      66.5
   west     12.00x321.12   10854     46.9     111.2
   east     12.00x321.12   16812     71.2      22.0
   vch1_r0  11.99x142.56    3397     19.9      44.2
   hch      492.59x12.00    4691      9.0     262.2

The east ring at 71% is well above the plan's figure of under 30% for the
channels, because the output FIFO and the partial-sum delay line sit there.
It is listed in ``signoff/pending``. The floorplan check passes (SLVT 14.0%,
every flop a scan cell, pins on their edges). Not run at this stage: clock
tree, hold, routing, IR drop.

.. image:: sawfly_bp_place.png
