Runs
====

One row per run that decided something. Slack is at SS with the specification's
uncertainty and 5% derates. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - R01
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - engine 9,318 um2, top 5,832 um2
     - ``r01_first_synthesis.rst``
   * - R02
     - ``bp_engine``
     - placement
     - +42.8
     - 0
     - -
     - 0 (trial)
     - -
     - core 113.6 x 142.0 um, 63.8%
     - ``r02_engine_place.rst``
   * - R03
     - both
     - RTL function checks
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_function_signoff.rst``
   * - R04
     - ``sawfly_bp``
     - placement
     - 0 (+22.0 worst path)
     - 0
     - -
     - 0 (trial)
     - -
     - die 518.7 x 322.2 um
     - ``r04_top_place.rst``
   * - R05
     - ``bp_engine``
     - final (routed, GDS)
     - +16.6 (sign-off +15.9)
     - 0
     - +14.3 (sign-off +12.7)
     - 0
     - 0
     - 28,889 cells, 64.9%
     - ``r05_engine_route.rst``
   * - R06
     - ``sawfly_bp``
     - clock tree
     - -28.3
     - -185
     - -74.6
     - -
     - -
     - -
     - ``r06_top_cts.rst``
   * - R07
     - ``bp_engine``
     - whole sign-off
     - +15.9
     - 0
     - +12.7
     - 0
     - 3 markers
     - -
     - ``r07_engine_signoff.rst``
   * - R08
     - ``bp_engine``
     - whole sign-off
     - +15.9
     - 0
     - +12.7
     - 0
     - 3 markers
     - die 16,274 um2, 78.2 mW
     - ``r08_engine_signoff.rst``
   * - R09
     - ``bp_engine``
     - power and IR at the top's landings
     - -
     - -
     - -
     - -
     - -
     - drop 2.54 mV (0.36%), 79.1 mW
     - ``r09_engine_ir_landings.rst``
   * - R10
     - ``bp_engine``
     - whole sign-off, SIGNOFF PASS
     - +25.7
     - 0
     - +2.9
     - 0
     - 0
     - die 16,274 um2, 78.2 mW
     - ``r10_engine_signoff.rst``
   * - R11
     - ``sawfly_bp``
     - routed, GDS, flat timing
     - -74.0
     - -1,199
     - +0.1
     - 6,020
     - -
     - die 165,886 um2, 74,553 cells
     - ``r11_top_route.rst``
   * - R12
     - ``sawfly_bp``
     - whole sign-off
     - -81.5
     - -1,992
     - +1.8
     - 6,020
     - 6,984 markers
     - die 165,886 um2, 688.0 mW
     - ``r12_top_signoff.rst``
   * - R13
     - ``sawfly_bp``
     - placement, RTL change
     - -
     - -
     - -
     - -
     - -
     - 35,878 cells synthesized
     - ``r13_stream_buffers.rst``
   * - R14
     - ``bp_engine``
     - routed, timing checks
     - +29.9
     - 0
     - +11.2
     - 0
     - -
     - 29,521 cells, 64.9%
     - ``r14_engine_tree.rst``
   * - R15
     - both
     - DRC and LVS, SRAM supply vias
     - -
     - -
     - -
     - -
     - 0 beyond stock
     - engine drop 0.41%
     - ``r15_sram_vias.rst``
   * - R16
     - ``sawfly_bp``
     - routed, ECO stage, drop
     - met
     - 0
     - +5.0
     - 2,133
     - -
     - 75,306 cells, drop 1.54%
     - ``r16_top_closure.rst``
   * - R17
     - both
     - release run, make signoff
     - met
     - 0
     - -2.0 (shift)
     - 2,133
     - 0 beyond stock
     - 687.8 mW, 4,573 s
     - ``r17_release_run.rst``
   * - R18
     - ``sawfly_bp``
     - whole sign-off, SIGNOFF PASS
     - met
     - 0
     - +0.3
     - 2,133
     - 0 beyond stock
     - 687.8 mW
     - ``r18_top_signoff.rst``
   * - R19
     - both
     - release run, make signoff; release bars
     - met
     - 0
     - +0.3 (top), +11.9 (engine)
     - 2,133
     - 0 beyond stock
     - 687.8 mW, 5,426 s
     - ``r19_release_run.rst``
   * - R20
     - ``sawfly_bp``
     - trials from one placement: the hand-built clock distribution and the
       tree stage's hold repair
     - -104.0 to met
     - -
     - -39.6 to +8.8
     - 1,357 to 2,695
     - 0 router
     - 68,119 to 72,217 cells
     - ``r20_clock_trials.rst``
   * - R21
     - both
     - release 1.1 run, make signoff; release bars
     - met
     - 0
     - +1.8 (top), +11.9 (engine)
     - 2,133
     - 0 beyond stock
     - 688.2 mW, 5,061 s
     - ``r21_release_run.rst``
   * - R22
     - both
     - release 1.2 run: the ECO on release 1.1, make signoff; release bars
     - met
     - 0
     - +1.8 (top), +11.9 (engine)
     - 2,133
     - 0 beyond stock
     - 688.2 mW, 5,904 s
     - ``r22_release_run.rst``
   * - R23
     - both
     - release 1.3 baseline: release 1.2's function with release 1.2's flow, sign-off at both levels (FAIL: top port skew, records)
     - +24.9 (engine), met (top)
     - 0
     - +0.4 (top), +12.1 (engine)
     - 3,138
     - 0 beyond stock
     - 694.1 mW
     - ``r23_baseline.rst``
   * - R24
     - both
     - power recovery trials: pass-through repeaters, top and engine clock gates, engine tree bound
     - -21.4 to +21.8
     - -
     - +9.5 to +12.2 (engine)
     - 482 to 2,749
     - -
     - engine logic 11.4 to 12.4 mW; top's own 42.0 to 52.7 mW
     - ``r24_power_trials.rst``
   * - R25
     - both
     - release 1.3 candidate: engine sign-off with --record (PASS); top power, slack and electrical (FAIL)
     - +20.9 (engine), -0.6 (top)
     - -0.6 (top)
     - +12.2 (engine), +5.1 (top)
     - 482
     - -
     - engine 76.29 mW, block 663.5 mW
     - ``r25_candidate.rst``
   * - R26
     - both
     - release 1.3 runs: four clean ``make signoff`` runs, the last (``606814b``) SIGNOFF PASS at both levels
     - +20.9 (engine), met (top)
     - 0
     - +12.2 (engine), +5.2 (top)
     - 3 (engine), 482 (top)
     - -
     - engine 76.29 mW, top's own 53.19 mW, block 663.5 mW
     - ``r26_release_runs.rst``
   * - R27
     - both
     - release 1.3 run: one clean ``make signoff`` (``9b0cd68``), SIGNOFF PASS at both levels, 0 of 10 steps failed
     - +20.9 (engine), met (top)
     - 0
     - +12.2 (engine), +3.2 (top)
     - 3 (engine), 726 (top)
     - -
     - engine 76.29 mW, top's own 52.42 mW, block 662.8 mW
     - ``r27_release_run.rst``
