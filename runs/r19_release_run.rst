R19 release run: SIGNOFF PASS at both levels
=============================================

``make signoff`` ran once from a clean clone of ``894aa58`` with ``build/``
empty, in 5,426 s (90 minutes, 13.0 GB at most). It builds both levels from
the RTL to GDS, runs the whole sign-off of the engine and of the top, the
hand-off views, and the project's own checks. The routed netlists of both
levels are identical to those of R17 (engine) and R18 (top), byte for byte.
Its last lines for each level and for the whole run::

   figures: bench_updates_per_cycle=31.51 synth_cells=21905 die_area_um2=16274 core_area_um2=15998 cell_area_um2=4671.9 wire_length_um=2.0412e+05 power_mw=77.994 period_ns=0.714 setup_slack_ns=0.028413 hold_slack_ns=0.011854 timed_endpoints=22166 exceptions=3 excepted_endpoints=6808
   SIGNOFF PASS bp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_updates_per_cycle=31.51 synth_cells=35820 die_area_um2=1.6589e+05 core_area_um2=1.6555e+05 cell_area_um2=9756.3 wire_length_um=1.5558e+06 power_mw=687.8 period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.000258 timed_endpoints=49325 exceptions=14 excepted_endpoints=13823 max_delays_ns=0.714
   SIGNOFF PASS sawfly_bp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: 0 of 8 steps failed

.. list-table::
   :header-rows: 1

   * - check
     - engine
     - top
   * - setup at SS, func
     - +28.4 ps
     - met (0 ps on latch paths that borrow)
   * - hold at FF, func and shift
     - +11.9 ps
     - +0.26 ps
   * - static drop
     - passes (1.0% share)
     - passes (2.0% share)
   * - DRC, LVS
     - pass (36 of 180 windows)
     - pass (344 of 1,716 windows)
   * - electrical, clocks, constrained, sdc, exceptions, crossings
     - pass
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass
     - pass
   * - power on the workload
     - 77.99 mW
     - 687.8 mW
   * - record (against ``runs/signoff.csv`` of R18)
     - pass
     - pass

The project's own steps, all passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - hand-off views (``make handoff``)
     - built, and no withdrawn shape in either hand-off netlist
   * - withdrawn-shape check on a bad netlist (``make handoff-test``)
     - fails on a netlist that holds the 256 x 64 shape, as it must
   * - equivalence, engine and top
     - EQUIVALENT (4.4 s and 6.9 s)
   * - scan shift simulation
     - 4 of 4 engine chains and 16 of 16 top chains, order included
   * - four-state reset check
     - 10 of 10 runs
   * - flat timing, setup at SS
     - met in func (0 ps on the latch paths) and shift (+608.8 ps)
   * - flat timing, hold at FF
     - +6.4 ps (func), +3.8 ps (shift)

Flat timing now counts the port budgets from the register nearest the mean
arrival over the top's own registers (``core_clk`` at FF: 322.6 ps over
10,897 registers), as sign-off does when it times the engines by their views.
In R17 it took the mean over the engines' registers too, 22.9 ps earlier, and
read hold misses of 17 to 18 ps on port paths. Its worst hold by kind of path
at FF in func: top to top +6.4 ps, inside the engines +12.3 ps, top to engines
+81.2 ps, engines to top +12.9 ps, from inputs +7.4 ps, to outputs +27.7 ps.

Hand-off views of this run, in ``build/handoff`` (sizes in bytes):

.. list-table::
   :header-rows: 1

   * - view
     - ``bp_engine``
     - ``sawfly_bp``
   * - GDS
     - 40,953,290
     - 223,884,262
   * - LEF
     - 91,262
     - 534,734
   * - netlist
     - 4,975,089
     - 8,967,152
   * - SPEF, each of slow, typical, fast
     - 36,896,204
     - 184,909,694
   * - Liberty, func, slow / typical / fast
     - 1,477,569 / 1,477,700 / 1,464,639
     - 7,187,782 / 6,743,105 / 6,675,289
   * - Liberty, shift, slow / typical / fast
     - 1,477,567 / 1,477,699 / 1,464,641
     - 7,012,602 / 6,944,667 / 6,869,706
   * - SDC, func / shift
     - 2,646 / 1,442
     - 5,049 / 2,749
   * - scan chain order
     - 522,593
     - 947,364

Release bars
------------

``signoff run signoff/NAME.toml --release`` in the same build, each level in
a run of its own with its own output folder, after the run above. Both end in
SIGNOFF PASS with the same figures as the run above; no item is open under
the command's own keys. The project's own row ``sawfly_bp_global_route``
stays in ``signoff/pending`` (see Open).

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``bp_engine``
     - SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults
     - 390 s
   * - ``sawfly_bp``
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt,
       faults
     - 4,842 s

The top's last line in the release bars::

   SIGNOFF PASS sawfly_bp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Open
----

- The top's hold margin is 0.26 ps in sign-off (shift mode at FF, on
  ``s_vox`` input paths); it is met, and thin.
- Global routing of the top ends 2,133 tracks over its adjusted capacity
  before repair, and the router then routes every net with no violation. The
  project's row ``sawfly_bp_global_route`` stays in ``signoff/pending``. Three
  attempts at its cause are recorded: the trunks on M6 and M7 with the load
  bus flops spread along the engines' pins took it from 4,722 to 2,026 (R16
  c); the channels' M5 straps at 5.4 um gave the best figure, 1,196 (R16 e),
  but a VSS drop of 2.17% in the east ring; and the straps at 2.7 um that the
  drop needs give 2,133 (R16 h, i). The channels' M5 straps take about 14% of
  M5 where the pass-through, the sinogram bus and the load bus cross the
  north ring, and the top's layout was not tried with fewer straps and a
  different feed.
- The DRC deck ran on sampled windows (36 of 180 at the engine, 344 of 1,716
  at the top).
