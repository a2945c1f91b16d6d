R27 release 1.3 run: the APB mend and flat timing's verdict
===========================================================

One ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of ``9b0cd68``
with ``build/`` empty ran whole in 5,554 s. Both levels end in SIGNOFF PASS,
and all 10 steps pass, flat timing with its new verdict included. The
release bars ran afterwards on the same build, each level with its own
``--out``.

::

   figures: bench_updates_per_cycle=31.51 synth_cells=22245 die_area_um2=16274 core_area_um2=15998 cell_area_um2=4704.9 wire_length_um=2.1182e+05 power_mw=76.293 period_ns=0.714 setup_slack_ns=0.020948 hold_slack_ns=0.012239 timed_endpoints=22197 exceptions=3 excepted_endpoints=6809
   SIGNOFF PASS bp_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_updates_per_cycle=31.51 synth_cells=35888 die_area_um2=1.6589e+05 core_area_um2=1.6555e+05 cell_area_um2=9151.2 wire_length_um=1.3801e+06 power_mw=662.77 period_ns=0.714 setup_slack_ns=0 hold_slack_ns=0.003241 timed_endpoints=49319 exceptions=14 excepted_endpoints=13815 max_delays_ns=0.714
   SIGNOFF PASS sawfly_bp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: step signoff-sawfly_bp pass in 5290 s
   signoff: step engine-charge pass in 0 s
   signoff: step power-budget pass in 16 s
   signoff: step handoff pass in 76 s
   signoff: step handoff-test pass in 8 s
   signoff: step equiv pass in 16 s
   signoff: step scan-shift-bp_engine pass in 3 s
   signoff: step scan-shift-sawfly_bp pass in 4 s
   signoff: step xcheck pass in 6 s
   signoff: step flat-timing pass in 50 s
   signoff: 0 of 10 steps failed

What changed since R26
----------------------

The APB register file loaded ``apb_prdata`` and ``apb_pslverr`` only in a
setup cycle out of reset, and cleared them in every reset cycle. An access
set up in the first ``pclk`` cycle after ``presetn`` rises waits for
``apb_pready`` in the stretched reset, so it completed with read data 0 and
no error. Both registers now load in a setup cycle and in each reset cycle
that holds an access (``apb_psel`` high). The engine's RTL is unchanged, and
its sign-off figures and the sizes of its hand-off views equal R26's. The top
was synthesized and laid out again.

The top's constraints bounded ``rst_n`` and ``presetn`` to the first stage of
their synchronizers with ``set_max_delay 714`` but gave the ports no arrival,
so flat timing's ``check_setup`` listed those two stages as unconstrained
endpoints in every mode and corner. Each port now has an input delay of 0
against its domain's clock. Flat timing lists no unconstrained endpoint, and
sign-off's crossings, constraints, exceptions and slack checks pass with the
change. Flat timing itself now fails a mode and corner on an endpoint that
misses or is unconstrained, unless ``signoff/pending`` lists that mode and
corner with the figure; before, it wrote ``met: no`` and exited 0.

The top's ECO stage took 5 hold cells out of paths under 10 ps of setup and
counted 12 cells added, 4 removed and 747 resized. A layout built earlier in
a second build folder, from the same RTL, constraints and flow scripts, gave
the same routed netlist and hand-off views byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R26 (``606814b``)
     - R27 (``9b0cd68``)
   * - top: synthesized and routed cells
     - 36,072 and 72,796
     - 35,888 and 69,502
   * - top: last global route overflow
     - 482
     - 726
   * - top: sign-off hold at FF, shift and function
     - +5.2, +6.0 ps
     - +3.2, +5.4 ps
   * - top: flat timing, register and port setup; hold func, shift
     - +2.1; +5.7, +5.7 ps
     - +8.9; +10.0, +9.0 ps
   * - top's own power, block power
     - 53.19, 663.53 mW
     - 52.42, 662.77 mW
   * - top: static drop VDD, VSS
     - -
     - 1.34%, 1.53%
   * - top: mean clock latency at SS, FF
     - -
     - 461.1, 291.9 ps
   * - top: hold cells by the census
     - -
     - 7,729
   * - engine: setup, hold, power
     - +20.9, +12.2 ps, 76.293 mW
     - the same

The least hold margin in sign-off is in shift mode at FF::

   hold/shift/FF 0.003241 ns (at least 0), s_vox_tdata[112] to u_east_vox_skid.landing[112]$_DFFE_PP_/D
   hold/func/FF 0.005406 ns (at least 0), u_vch1_r1_cfg.data_out[65]$_DFF_P_/QN to u_vch1_r1_sum.sum_out[17]$_DFF_P_/SI

Flat timing's worst hold in shift mode is +9.0 ps. The release 1.1 target of +5 ps
in sign-off, met in R26, is missed again (``sawfly_bp_hold_margin``). Flat
timing's function mode hold ends at +10.0 ps, the routed repair's aim, 0.1 ps
short of release 1.2's +10.1 ps (``sawfly_bp_flat_timing_13``).

Mutants
-------

The APB change moved sign-off's draw at the top. It leaves two survivors:
mutant 9, the SRAM clock gate stuck open, which the gating test catches, and
mutant 113, engine 4's arbiter loading ``group_high`` only while no group
completes. No locked case takes a boundary of engine 4 beyond the end of its
row, so that flag is always 0 there. The row end case (commit ``8946071``,
after this run, with no change to the design) crosses both ends of every
engine's row and fails on the mutant with 10 mismatches. The engine's draw
equals R26's.

Release bars
------------

``signoff run signoff/NAME.toml --release --out build/signoff/NAME.release``,
the engine in 520 s and the top in 3,549 s::

   SIGNOFF PASS bp_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sawfly_bp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not checked
----------------------

- ``.ci/run`` ran after the release bars from a clean clone of ``bc630f4``
  (this record's commit) with an empty ``HOME``: 39 of 39 steps passed in
  1,940 s. The make template of ``6bd82e1``, which came after it, was checked
  by running the three single-run cases' mutant targets.
- The row end case was added after this run and is not part of sign-off's
  bench, so sign-off's mutant check still lists mutant 113 as a survivor.
- The DRC deck ran on 344 of the top's 1,716 windows and 36 of the engine's
  180.
- The clock latencies come from ``make clock-table`` in a second build of the
  same commit, whose hand-off views equal R27's byte for byte.
