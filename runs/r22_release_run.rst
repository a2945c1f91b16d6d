R22 release 1.2 run: the weight stage's rounding as an ECO, SIGNOFF PASS at both levels
=======================================================================================

``make signoff`` ran once from a clean clone of ``daa456b`` with ``build/``
empty, in 5,904 s. It builds release 1.1 from the frozen RTL and
scripts, applies release 1.2's patch to a copy of the sources, makes the ECO
on release 1.1's routed engine, writes both levels' final stages and views
from it, runs the whole sign-off of both ECO configurations and the project's
own steps on the ECO's results. Its last lines for each level and for the
whole run::

   figures: bench_updates_per_cycle=31.51 synth_cells=21955 die_area_um2=16274 core_area_um2=15998 cell_area_um2=4671.9 wire_length_um=2.0412e+05 power_mw=77.995 period_ns=0.714 setup_slack_ns=0.028413 hold_slack_ns=0.011854 timed_endpoints=22166 exceptions=3 excepted_endpoints=6808 eco_cells_changed=8
   SIGNOFF PASS bp_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures: bench_updates_per_cycle=31.51 synth_cells=35820 die_area_um2=1.6589e+05 core_area_um2=1.6555e+05 cell_area_um2=9776 wire_length_um=1.5562e+06 power_mw=688.15 period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.001794 timed_endpoints=49325 exceptions=14 excepted_endpoints=13823 max_delays_ns=0.714
   SIGNOFF PASS sawfly_bp_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 0 of 12 steps failed
   make signoff rc=0 in 5904 s

A first release run, from ``11f49e9``, was stopped once the engine's ECO
configuration had passed (SIGNOFF PASS, 30 passed): release 1.1's top is
needed by the ECO only up to its ECO stage, so its final stage had not run,
and the top's frozen check found no ``build/sawfly_bp/pnr/final.v`` to start
from (ERROR frozen). ``daa456b`` makes the top's sign-off and the comparisons
with release 1.1 build that final stage first.

The ECO
-------

``eco/weight_cells.py`` found the half adder of Booth rows 0 and 1 in column
11 of each lane's first carry-save stage in release 1.1's routed netlist, and
``eco/bp_engine.tcl`` gave its two gates the cells of the new function in
their own footprints, destroyed the wires of the 16 nets on their pins and
routed them again with incremental global routing and detailed routing (0
router violations, 0 overflow). The stage took about 8 s.

.. list-table::
   :header-rows: 1

   * - lane
     - sum gate
     - carry gate
   * - 0
     - ``_1791_`` XOR2x2 to XNOR2x2
     - ``_1816_`` AND2x2 to OR2x2
   * - 1
     - ``_1828_`` XOR2x2 to XNOR2x2
     - ``_1853_`` AND2x2 to OR2x2
   * - 2
     - ``_1809_`` XOR2x2 to XNOR2x2
     - ``_1845_`` AND2x2 to OR2x2
   * - 3
     - ``_1820_`` XOR2x2 to XNOR2x2
     - ``_1837_`` AND2x2 to OR2x2

All eight are RVT cells of ``g_weight[N].u_weight``. The stage's own record
(``reports/eco_changes.json``)::

   {"cells_before": 90236, "cells_after": 90236, "added": 0, "removed": 0, "resized": 8, "moved": 0, "nets_rerouted": 16, "setup_before_ps": 25.6, "hold_before_ps": 12.3, "setup_after_ps": 25.6, "hold_after_ps": 12.3}

Sign-off's frozen check counts the same: 0 added, 0 removed, 8 resized,
0 moved, and 9 nets whose routes differ from release 1.1's (the other seven
rerouted nets came back on their old tracks). Ports, netlist apart from the
eight gates, clock tree, placement, pins, pin order and outline are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (R21)
     - release 1.2 (R22)
   * - engine cells (routed, fillers and taps aside)
     - 29,832
     - 29,832
   * - engine setup at SS, sign-off
     - +28.4 ps
     - +28.4 ps
   * - engine hold at FF, both modes, sign-off
     - +11.9 ps
     - +11.9 ps
   * - engine power on the workload
     - 78.0 mW
     - 78.0 mW
   * - top hold at FF, both modes, sign-off
     - +1.8 ps
     - +1.8 ps (1.794 ps)
   * - top setup at SS, flat timing, register and port paths
     - +2.7 ps
     - +2.7 ps
   * - top hold at FF, flat timing, func / shift
     - +10.1 / +9.0 ps
     - +10.1 / +9.0 ps
   * - top power on the workload
     - 688.2 mW
     - 688.2 mW

The stage's own hold figure at FF (+12.3 ps before and after) leaves out the
XOR and XNOR input A arcs, which the FF view of the kit's simple gates lacks;
sign-off's figures above time every arc.

The top's final stage ran on release 1.1's routed database with the engine's
new views and GDS. Its DEF, netlist and both parasitics files equal release
1.1's byte for byte (``make eco-top-unchanged``). Sign-off's frozen check
refuses a start equal to the final layout ("frozen.start is the final layout
itself", in a trial of this configuration), so the top's table starts from
release 1.1's netlist and holds ports, netlist, clock tree and logic. The
patched RTL of the top, synthesized as the reference of equivalence, gives
release 1.1's top netlist byte for byte. The engine's LEF is unchanged; its
Liberty views differ by at most 0.01 ps in 2 to 10 lines each.

Checks
------

- Equivalence: the ECO's engine equals the patched RTL (sign-off's equiv and
  rtl, and ``make eco-equiv`` at both levels). Release 1.1's engine against
  the patched RTL is NOT-EQUIVALENT, first at ``out_data[96]``; compared
  register by register with the ECO's engine it differs at 24 register inputs,
  ``partial_first[11..13]`` and ``partial_second[12..14]`` of each lane, and
  nowhere else (``make eco-equiv-release``). Naming only
  ``partial_first[11]`` makes that verdict fail with 20 points outside.
- Testbench: the 12 runs pass on the patched RTL, on the resynthesized netlist
  and on the final netlist at both levels (sign-off's bench and gatesim), and
  all 12 fail on release 1.1's RTL with the copy's cases (``make eco-test``).
  The cases hold ties of both signs in eight runs; a fourth pass of the
  ``conflicts`` run has ties of both signs in all of its eight views.
- Mutants: engine 30 of 30 and 17 of 20 control mutants caught, top 29 of 30 and 19 of 20 (sign-off passes). The survivors are the clock-gate and enable mutants of ``tb/README.rst``; ``make mutant-proofs``, run once on release 1.1's RTL, proved the SRAM clock gate stuck at 1 at the SRAM wrapper (51 s) and left the four lane mutants unproved (no answer at the top within 20 minutes each).
- Scan shift through every chain, the four-state reset check, hand-off with no
  withdrawn shape, flat timing: all pass on the ECO's results; flat timing
  equals R21's on every figure (``make eco-flat-compare``).
- Top netlist order: ``make synth-sawfly_bp`` from an empty build now builds
  the engine's views first and gives the same top netlist as ``make signoff``
  (sha256 ``63a81547``); before, it synthesized the engine as an empty box.

Sign-off items
--------------

The frozen and goal items of both configurations in the release run::

   bp_engine_eco  frozen  pass  ports: 0 changes
   bp_engine_eco  frozen  pass  netlist: 0 changes
   bp_engine_eco  frozen  pass  clock_tree: 0 changes
   bp_engine_eco  frozen  pass  placement: 0 changes
   bp_engine_eco  frozen  pass  pins: 0 changes
   bp_engine_eco  frozen  pass  pin_order: 0 changes
   bp_engine_eco  frozen  pass  outline: 0 changes
   bp_engine_eco  frozen  pass  listed: 0 frozen.except names that match no change
   bp_engine_eco  goals   pass  die_area_um2: 16274 (at most 16800)
   bp_engine_eco  goals   pass  eco_cells_changed: 8 (at most 100)
   bp_engine_eco  goals   pass  cells_moved: 0 (at most 0)
   bp_engine_eco  goals   pass  setup_slack_func_SS_ns: 0.028413 (at least 0.02)
   bp_engine_eco  goals   pass  hold_slack_func_FF_ns: 0.011854 (at least 0.01)
   bp_engine_eco  goals   pass  hold_slack_shift_FF_ns: 0.011854 (at least 0.01)
   bp_engine_eco  goals   pass  bench_updates_per_cycle/min: 31.51 (at least 31.51)
   bp_engine_eco  goals   pass  bench_updates_per_cycle/max: 31.51 (at most 31.51)
   sawfly_bp_eco  frozen  pass  ports: 0 changes
   sawfly_bp_eco  frozen  pass  netlist: 0 changes
   sawfly_bp_eco  frozen  pass  clock_tree: 0 changes
   sawfly_bp_eco  frozen  pass  logic: 0 changes
   sawfly_bp_eco  goals   pass  bench_updates_per_cycle: 31.51 (at least 31)
   sawfly_bp_eco  goals   pass  die_area_um2: 1.6589e+05 (at most 1.71e+05)
   sawfly_bp_eco  goals   pass  hold_slack_func_FF_ns/min: 0.001794 (at least 0.000794)
   sawfly_bp_eco  goals   pass  hold_slack_func_FF_ns/max: 0.001794 (at most 0.002794)
   sawfly_bp_eco  goals   pass  hold_slack_shift_FF_ns/min: 0.001794 (at least 0.000794)
   sawfly_bp_eco  goals   pass  hold_slack_shift_FF_ns/max: 0.001794 (at most 0.002794)
   sawfly_bp_eco  goals   pass  setup_slack_func_SS_ns/min: 0 (at least -0.001)
   sawfly_bp_eco  goals   pass  setup_slack_func_SS_ns/max: 0 (at most 0.001)
   sawfly_bp_eco  goals   pass  bench_updates_per_cycle/min: 31.51 (at least 31.51)
   sawfly_bp_eco  goals   pass  bench_updates_per_cycle/max: 31.51 (at most 31.51)

Release bars
------------

``signoff run signoff/NAME.toml --release`` ran on each ECO configuration in
the release clone after the release run, each with its own ``--out``:

- ``bp_engine_eco``: SIGNOFF PASS, 30 passed, record 16 of 16 (458 s).
- ``sawfly_bp_eco``: SIGNOFF PASS, 31 passed (4,277 s).

Not run or open
---------------

- The lock covers the bench, case generator and model tests at the project's
  root only, and release 1.2's are the patched copy (review finding E3).
- Release 1.1's missed targets stand as listed in R21 and ``signoff/pending``.
- The DRC deck runs on sampled windows, as for release 1.1.
