R12 top whole sign-off
======================

Three whole runs of ``signoff run signoff/sawfly_bp.toml`` were made on the
routed top, each after the engine's SIGNOFF PASS of R10, which the check
``levels`` requires. Each took 60 to 72 minutes at ``-j 4`` or ``-j 6``, about
an hour of it in the DRC deck and the timing checks.

The first, on the layout of ``e04d1d0``, failed crossings, IR, DRC, LVS,
electrical and constrained, with slack open:

- crossings: none of the top's crossings was listed, and chains that ended on
  APB flops drove the scan outputs, which the functional mode times against the
  core clock;
- LVS and DRC: the engine and the top both define ``VIA45_1_2_58_58``, with
  different pads, and the GDS merge drew the top's in all eight engines
  ("bp_engine is not drawn as in its library", 317 M5.AUX.3 markers);
- electrical: ``test_mode`` had no buffer tree (830 ps of slew at the
  engine pins), and 37 ports had no buffer;
- constrained: chain steps from the core tree to the APB tree had lost the
  crossings' bound to the functional setup exception on scan inputs;
- slack: hold in shift mode missed by up to 98 ps on APB outputs, whose tree
  ran 190 ps ahead of the core tree on scan_clk.

The fixes are in the commits up to ``462a73c``: the crossings listed in the
configuration, chains that end on a core flop beside their scan output, the
merge that renames a cell of the top which a macro's GDS draws otherwise,
buffers on every port, the scan_clk tree balanced across both trees, and the
exception narrowed to steps within the core clock. The second run, on that
layout, ended::

   SIGNOFF FAIL sawfly_bp (not signed off): 25 passed; failed: electrical; open: ir, drc, slack

Electrical still failed on ``test_mode``, whose input buffer drove the
engines' pins on the net of the clock multiplexers' selects, which design
repair leaves alone. ``9e234fa`` gives the engines' pins a buffered net of
their own, and the third run, on that layout, passes electrical::

   PASS  electrical   13 of 13 items passed, 2093 s
   OPEN  slack        35 of 36 items passed, 2095 s
           fail setup/func/SS: -0.069899 ns (at least 0), s_vox_tvalid to u_east_vox_skid.head[40]$_DFFE_PP_/D; 44 of 17989 endpoints miss, by 0.6074 ns in all
   OPEN  ir           0 of 2 items passed, 1338 s
   OPEN  drc          3 of 5 items passed, 3250 s
   SIGNOFF OPEN sawfly_bp (not signed off): 26 passed; open: ir, drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second run (``462a73c``)
     - third run (``9e234fa``)
   * - setup at SS, func
     - -81.5 ps, 128 endpoints, 1.99 ns in all
     - -69.9 ps, 44 endpoints, 0.61 ns in all
   * - hold at FF, func and shift
     - +1.8 ps
     - met
   * - setup at SS, shift
     - +659.3 ps
     - met
   * - electrical
     - 6 slew items fail on ``test_mode``
     - passes
   * - port register skew at SS, core_clk and scan_clk
     - 23.1 ps and 25.1 ps (limit 35.7 ps and 500 ps)
     - -
   * - clock latency and skew at SS
     - 514 ps, 58 ps
     - -
   * - static drop
     - VDD 6.15% (43 mV at ``u_engine_3``), VSS 6.64% (46.5 mV in the east
       ring), limit 2.0%
     - VDD 6.14%, VSS 6.72% (47 mV in the east ring)
   * - power on the workload (TT), of it in the engines
     - 688.0 mW, 625.6 mW
     - -
   * - DRC markers beyond a stock block's
     - 6,932 M4.W.3 and 52 M4.S.2
     - 6,924 M4.W.3 and 52 M4.S.2
   * - lines, branches, mutants (all, control)
     - 100%, 100%, 90%, 90%
     - mutants pass
   * - placed cells, utilization
     - 62,373, 84.9%
     - -

The setup misses are input paths from ``s_vox_tdata`` and ``s_vox_tvalid`` into
the skid registers of the east ring. The drop comes mostly from the engines'
M5 straps, along which the analysis draws each engine's current, and from the
east ring, which has no VSS M7 stripe. The DRC markers lie on the engine's
vias onto its SRAMs' M4 supply pins, which the engine's own run draws as the
black box's pins and the top's run does not, so each pad stands alone; a run
of the two rules over the whole top with those pins drawn in cleared M4.W.3.
Each of the three is a row of ``signoff/pending``, the last beginning with
``tool:``.

Not run: DRC on the windows that the deck did not draw, and drop at bumps
rather than along the M9 straps.
