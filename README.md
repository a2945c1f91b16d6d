# Sawfly-BP

Sawfly-BP is the backprojection block of a CT reconstruction accelerator. It
reconstructs rebinned parallel-beam slices with distance-driven weights: eight
view engines each hold one filtered detector row as a running integral in
sixteen SRAM macros, and four lanes per engine interpolate that integral at
the voxel boundaries, difference it and weight it. The top loads the rows,
adds the eight contributions to the partial sums that stream through it and
carries a 1,024-bit pass-through bus across the die. The block is implemented
on ASAP7 at 1.4 GHz (714 ps) at the SS corner, as a top level holding eight
copies of one hardened engine.

![routed top](runs/sawfly_bp_layout.png)

The picture shows the routed top of release 1.3 (R27): the eight engines with their
sixteen SRAM macros each (blue) and their cells (grey), and the top's
registers (orange), buffers (red) and other logic (green) in the rings and
channels.

The head of this repository is release 1.3, which recovers logic power at the
same clock and cycle timing as a new implementation of both levels from the
RTL, without the ECO of release 1.2. Its function is release 1.2's except at
the APB port: an access set up during the APB reset returns its register's read
data and `apb_pslverr`, where release 1.2 returned 0 without an error. Its
release run (R27, commit `9b0cd68`) is one `make signoff` from a clean checkout
with `build/` empty: it ends in **SIGNOFF PASS** at both levels and passes
every one of the project's own steps, and its release bars
(`signoff run ... --release`, each with its own `--out`) end in SIGNOFF PASS at
both levels. The signed-off releases are named by their commits:

| release | signed-off commit | run | made as |
|---|---|---|---|
| 1.3 | `9b0cd68` | R27 | a new implementation with power recovery; R26 (`606814b`) signed off the same engine and an earlier top, before the APB register file's mend |
| 1.2 | `daa456b` | R22 | an ECO on release 1.1's databases, which rounds the weight stage's result to nearest |
| 1.1 | `a3c97a0` | R21 | a new implementation |
| 1.0 | `894aa58` (documents up to `9a51a4c`) | R19 | the first implementation |

Each release is rebuilt by checking out its commit and running
`make signoff` with `build/` empty; for release 1.2 that builds release 1.1,
applies the rounding patch to a copy of the sources and runs the ECO on the
routed engine. That ECO's scripts, patch and sign-off configurations stay in
`eco/`, outside the build and CI, and run at `daa456b`. Release 1.2's
figures come from R22: one `make signoff` from a clean checkout of `daa456b`
ends in **SIGNOFF PASS** on both of its ECO configurations and passes every
one of the project's own steps (5,904 s), and the release bars
(`signoff run ... --release`, each with its own `--out`) end in SIGNOFF PASS
on both.

## Targets and results

### Release 1.3 targets

Release 1.3 recovers logic power at the same clock, cycle timing and
specification targets, as a new implementation of both levels, with release
1.2's function except at the APB port (see the opening). The baseline is
release 1.2's function built with release 1.2's flow (R23), the recovery
trials are in R24 and R25, the first release runs in R26, and the release run
in R27.

| figure | 1.2 (R22) | 1.3 target | 1.3 (R27) | state |
|---|---|---|---|---|
| engine logic power on the workload (power less the macro group) | 13.42 mW | at most 12.08 mW | 11.70 mW (76.293 mW with the SRAMs) | met |
| the top's own power (power less the engines' charges) | 64.15 mW | at most 57.7 mW | 52.42 mW | met |
| block power on the workload | 688.15 mW | lower by both recoveries | 662.77 mW (8 x 76.293 + 52.42), 25.39 mW lower: 13.66 mW from the engines' charges and 11.73 mW from the top | met |
| engine setup at SS, hold at FF, both modes | +28.4, +11.9 ps | at least +20, +10 ps | +20.9, +12.2 ps | met |
| top hold at FF in sign-off | +1.8 ps | no worse | +3.2 ps (shift mode), +5.4 ps (function) | met |
| flat timing: register and port setup, hold func and shift | +2.7; +10.1, +9.0 ps | no worse | +8.9; +10.0, +9.0 ps | missed by 0.1 ps in function mode's hold (`signoff/pending`, with cause and attempts) |
| throughput on the workload | 31.51 | unchanged | 31.51 | met |
| cells, synthesized and routed | engine 21,955 and 29,832; top 35,820 and 75,481 | reported | engine 22,245 and 30,675; top 35,888 and 69,502 | reported |
| every target of the specification | met | met | SIGNOFF PASS at both levels, and the release bars pass; the top's stream inputs meet setup and hold with little to spare | met |
| CI time | about 46 minutes | about 30 minutes | 1,940 s (32.3 minutes): `.ci/run` from a clean clone of `bc630f4` with an empty `HOME` on this machine, 39 of 39 steps passed (1,834 s for the landing of `0cbfa4b`, before the steps for the APB reset, the row end case and flat timing's new cases) | missed |

The engine's clock gates (specification, Clock gates) and a skew bound of
45 ps for its tree builder give the engine's figure. The top's recovery is in
its pass-through repeaters (specification, Pass-through): the 70 clock gates
tried at the top gave 41.98 mW for its own cells but missed setup by 21.4 ps,
and were withdrawn (R24).

### Release 1.2 and earlier

The table gives the figures of release 1.1 (R21). Release 1.2 (R22) gives the
same figures at both levels, apart from the engine's netlist, layout and views
that its ECO changes; its own targets follow in the next table.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS | 714 ps | engine +28.4 ps; top met, +2.7 ps on register and port paths apart from the lockup latches (flat timing) | R21 | `a3c97a0` |
| hold at FF, both modes | met | engine +11.9 ps; top +1.8 ps | R21 | `a3c97a0` |
| flat timing across the hierarchy | met | setup met at SS; hold +10.1 ps (func), +9.0 ps (shift) at FF | R21 | `a3c97a0` |
| throughput, two 256 x 64 passes | at least 31.0 updates per cycle | 31.51 | R21 | `a3c97a0` |
| cells per engine | about 34,000 | 21,905 after synthesis, 29,832 routed | R21 | `a3c97a0` |
| cells in the top | about 30,000 | 35,820 after synthesis, 75,481 routed | R21 | `a3c97a0` |
| SLVT share | at most 28% per level | engine 3.3%, top 17.2% of the routed cells | R21 | `a3c97a0` |
| outline | about 1.6:1, 12 um channels | 516.6 x 321.1 um, engine 114.2 x 142.6 um | R21 | `a3c97a0` |
| full scan | every flop | 4 chains of 1,702 per engine, 16 of 4,204 to 4,205 at the top; shift simulation passes with chain order checked | R21 | `a3c97a0` |
| static IR drop | at most 3% per rail (engine 1.0%, top 2.0%) | engine 0.54% VDD, 0.43% VSS; top 1.37% VDD, 1.55% VSS | R21 | `a3c97a0` |
| DRC and LVS | no error beyond a stock block's | both levels pass | R21 | `a3c97a0` |
| power on the workload | - | engine 78.0 mW, top 688.2 mW with the engines | R21 | `a3c97a0` |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels in one run | R21 | `a3c97a0` |
| release bars | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | R21 | `a3c97a0` |

### Release 1.2 targets

Release 1.2's targets are those of its late change. Each figure comes from R22
at commit `daa456b`.

| figure | 1.1 (R21) | 1.2 target | 1.2 (R22) | state |
|---|---|---|---|---|
| engine cells added, removed or resized by the ECO | - | at most 100, fillers and taps aside, none moved | 8 resized (an XOR and an AND of each lane's column-11 half adder take the XNOR and OR of their footprint), 0 added, 0 removed, 0 moved; 9 nets rerouted | met |
| engine ports, pins, pin order, outline, clock tree | - | unchanged in the frozen check | unchanged, with placement and netlist too (8 gates excepted) | met |
| top netlist, placement, clock tree, pins, outline | - | unchanged in the frozen check | final DEF, netlist and parasitics equal release 1.1's byte for byte; the frozen check holds ports, netlist, clock tree and logic from release 1.1's netlist, since it refuses a start equal to the final layout | met, with the byte comparison standing in for placement, pins and outline |
| engine setup at SS, hold at FF | +28.4 ps, +11.9 ps | at least +20 ps, +10 ps | +28.4 ps, +11.9 ps | met |
| top timing in sign-off and flat timing | hold +1.8 ps; register and port setup +2.7 ps; flat hold +10.1 / +9.0 ps | within 1 ps of 1.1 | sign-off hold +1.8 ps (1.794 ps, as in R21) at FF in both modes; flat timing equal on every figure (`make eco-flat-compare`) | met |
| throughput on the workload | 31.51 updates per cycle | unchanged | 31.51 | met |
| equivalence | - | ECO netlist equal to the patched RTL; 1.1's netlist differs only at the weight stage's registers | proved in sign-off (equiv, rtl) and by the project's step at both levels; 1.1's engine differs from 1.2's at 24 register inputs, all `partial_first[11..13]` and `partial_second[12..14]` of the four lanes | met |
| testbench on the patched design | - | passes on the RTL and both netlists, fails on 1.1's RTL | passes on the RTL and on both netlists in sign-off; all 12 runs fail on 1.1's RTL (`make eco-test`) | met |
| mutants on the patched design | - | sign-off's check passes | engine 30 of 30 and 17 of 20 control; top 29 of 30 and 19 of 20 | met |
| scan, four-state reset check, static drop, DRC, LVS, antennas | pass | pass at both levels | pass | met |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS on both ECO configurations in one clean `make signoff` | SIGNOFF PASS on both ECO configurations; 0 of 12 project steps failed | met |

### Release 1.1 targets

Release 1.1 set out to take area, power and margin back at the top from its
clock distribution outward. Most of its targets are missed; the run records
R20 and R21 give the attempts and their causes.

| figure | 1.0 (R19) | 1.1 target | 1.1 (R21) | state |
|---|---|---|---|---|
| mean latency of the top's registers, SS / FF | 501.8 / 322.6 ps | at most 440 / 285 ps | 501.8 / 322.6 ps | missed: the builder's tree is kept; a tree built by hand reached 420.4 / 285.1 ps but did not close (R20) |
| spread of the top's registers | -26.9 +27.2 ps (SS) | within 20 ps; port registers within 10 ps | -26.9 +27.2 ps (SS), -23.3 +28.8 ps (FF); port registers -25.0 +28.9 ps (SS) | missed, same cause |
| hold cells in the routed top | 9,221 named (10,056 by the census) | at most 6,900 | 9,375 named (9,421 by the census) | missed: without the tree stage's hold repair sign-off missed hold by 1.0 ps (R21) |
| routed cells in the top | 75,327 | at most 68,000 | 75,481 | missed |
| global route overflow before repair | 2,133 | 0, pending row removed | 2,133 | missed, row kept in `signoff/pending` |
| setup at SS on register and port paths, latches aside | not reported | at least +5 ps in sign-off and flat timing | +2.7 ps in flat timing; sign-off's report lists only the latch paths | missed |
| hold at FF, both modes, top | +0.26 ps | at least +5 ps in sign-off and flat timing | sign-off +1.8 ps; flat timing +10.1 / +9.0 ps | met in flat timing, missed in sign-off |
| static drop at the top | 1.37% / 1.54% | at most 2.0% a rail | 1.37% / 1.55% | met |
| power on the workload, top | 687.8 mW; own cells 63.85 mW, clock tree 12.3%, buffers 43.7% with the hold cells (R21 e17) | lower, with clock and buffer shares | 688.2 mW; own cells 64.15 mW, clock tree 12.2%, buffers 44.0% with the hold cells | missed: 0.3 mW higher |
| cells changed by the ECO stage | not recorded | recorded | 147 added, 97 resized (1,189 resized with R19's flow) | recorded |

## Sign-off and open items

Sign-off is the installed `signoff` command, configured in `signoff/` for each
level with the locked limits; only SIGNOFF PASS is signed off. The tools that
run each step of the flow are named in `tools/README.rst`.

Open:

- release 1.3's flat timing gives +10.0 ps of hold in function mode (R27),
  0.1 ps short of release 1.2's +10.1 ps, against the target of no worse,
  since the ECO stage's routed hold repair stops at its 10 ps aim; its setup
  (+8.9 ps) and shift mode hold (+9.0 ps) meet it;
- the top's stream inputs meet setup and hold in sign-off with little to
  spare: setup ranged from -0.32 ps to met across the four layouts that
  sign-off judged in R26, hold is +3.2 ps in shift mode on `s_vox_tdata[112]`
  (R27), and the flow reads these inputs 1 to 3 ps better than sign-off, since
  it takes its port reference from both corners at once;
- release 1.3's engine ends its global route 3 tracks over the adjusted
  capacity, with the router clean (`signoff/pending`), where release 1.2's
  ended at 0;
- the top's clock gates were withdrawn because the tree builder left gated
  branches about 80 ps behind the ungated port registers (R24), worth about
  11 mW more;
- the release 1.1 targets above that are missed, each in `signoff/pending`
  with its cause and release 1.3's figure (R27): the top's mean clock latency
  (461.1 / 291.9 ps), its spread at FF and at the port registers, its hold
  cells (7,729) and routed cells (69,502), and its hold margin of 5 ps in
  sign-off (+3.2 ps in shift mode; R26 reached +5.2 ps); register and port
  setup reaches +8.9 ps in flat timing, but sign-off gives no figure for it;
- the top's global route ends 726 tracks over its adjusted capacity in
  release 1.3 (R27; 482 in R26, 2,133 in release 1.2), although the router
  ends clean (`signoff/pending`);
- the engine's timing views carry no power, so the top charges each engine its
  sign-off figure (`signoff/sawfly_bp.common.toml`), which `make engine-charge`
  holds to the engine's own run;
- the trials of R20 ran on a top netlist that synthesis wrote without the
  engine's view, so a gain found there must be tried again; since release 1.2
  the top's synthesis waits for the engine's view, and `make synth-sawfly_bp`
  from an empty build gives the same netlist as `make signoff`;
- the top's drop is judged with every M9 strap as an ideal source; fed at
  bumps 50 um apart it would read about 2.4% (doc/integration.rst);
- the DRC deck runs on sampled windows (344 of 1,716 at the top);
- the flow's results move by tens of picoseconds between layouts that differ
  in small ways, and the ECO stage is what closes them (R16);
- the mutants that the bench cannot catch (release 1.3's draw: five at the
  engine, two at the top, with release 1.2's `interp_reset` kept) are
  caught by the project's own tests: the six that leave a clock gate open, or
  closed in reset, or a load enable on fail the gating test
  (`make gating-test`), which binds its checks into the design and so stands
  outside sign-off, the arbiter's weight gate blind to bit 4 of the held
  weight fails the weight steps cases (`make weight-steps-test`), and engine
  4's clamp flag loaded only while no group completes fails the row end case
  (`make row-end-test`); of the six
  the SRAM clock gate stuck at 1 is also proved by the equivalence checker,
  while the five lane mutants stay unproved, since the checker gives no answer
  at the top within 20 minutes and finds differences at the engine alone
  after a short reset, which the top never gives (`tb/README.rst`);
- CI takes about 32 minutes (1,940 s for `bc630f4` on this machine),
  against an aim of 30.

Flat timing (`make flat-timing`) reads both levels' routed netlists with their
parasitics and the top's constraints, whose port budgets it counts from the
top's own registers, as sign-off does when it times the engines by their
views. Beside the worst setup slack, it gives that of the register and port
paths alone, since the lockup latches borrow and meet setup at 0 ps, and it
fails if that figure can't be found. Sign-off's setup report lists the five
worst paths of each path group, which for `core_clk` are lockup latch paths
at 0 ps, so the figure for the register and port paths comes from flat timing
alone. Each mode and corner fails on an endpoint that misses or is
unconstrained, unless `signoff/pending` holds the row `flat_timing_MODE_CORNER`
(for example `flat_timing_shift_fast`) whose reason gives the worst slack
(`-8.0 ps`) or the count of unconstrained endpoints that the run reads;
`make flat-timing-test` shows it failing at a core clock cut by 100 ps and on
an output without its delay.

## RTL freeze

The RTL was frozen at commit `eda6990`. From then on an RTL change needs a
reason from a report, a review or a failing test. `doc/plan.rst` gives the
outline fixed with it.

## Documents

- `doc/plan.rst`: the specification, with the floorplan, clocking and the timing exceptions.
- `doc/interface.rst`: ports, registers and the outcomes where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review of the plan and what covers each finding.
- `runs/index.rst`: the run records.

## Building and testing

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD and KLayout (pictures and
the GDS merge), Verilator, Python 3 with pytest, and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` names with
their versions and steps.

The test command is

    make test

which runs the model's and the project checks' tests, the macro set test and
every testbench run in Verilator. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels at the SS corner |
| `make bp_engine-final`, `make sawfly_bp-final` | a level to its routed database, netlist, SPEF and GDS (stages floorplan, scan, place, cts, route, final) |
| `make bp_engine-abstract` | the engine's LEF and one timing view a corner, each in a session of its own |
| `make engine-landings` | the engine's supply sources at the top's M6 landings, from the top's floorplan |
| `make sim4` | every testbench run in the four-state simulator |
| `make floorplan-check` | floorplan and scan targets of the placed levels |
| `make equiv` | equivalence of each level's last netlist with its RTL |
| `make early`, `make early-placed` | sign-off's early check on the netlists or placed levels |
| `make scan-shift-LEVEL`, `make xcheck`, `make flat-timing` | the project's own checks of the routed levels |
| `make gating-test`, `make gating-test-mutants` | every clock gate and the lane group's load enables over the workload, and the test failing on each mutant of `checks/mutants` and `checks/gating/mutants` |
| `make sino-gaps-test`, `make weight-steps-test` | cases outside the locked set, written from the model into `build/cases` and run in the bench: sinogram beats with gaps within a row, and each engine's weight changed one bit at a time |
| `make sino-gaps-test-mutant`, `make weight-steps-test-mutant` | the same tests on the design and failing at a result on their mutants of `checks/cases/mutants` |
| `make row-end-test`, `make row-end-test-mutant` | voxel boundaries of every engine crossing the ends of rows with loud last samples, run in the bench, and the test failing at a result on its mutant of `checks/cases/mutants` |
| `make apb-reset-test`, `make apb-reset-test-mutant` | an access set up in the first `pclk` cycle after each `presetn` pulse, run in the bench, and the test failing at read data or `apb_pslverr` on its mutant of `checks/cases/mutants` |
| `make handoff` | the hand-off views of both levels in build/handoff: GDS, LEF, netlists, one SPEF a level, Liberty at SS, TT and FF in both modes, SDCs, with the withdrawn-shape check on every netlist |
| `make clock-table` | the top's clock latency table of the integration notes, from the hand-off views |
| `make handoff-test` | the withdrawn-shape check fails on a hand-off netlist that holds the 256 x 64 shape |
| `make census`, `make census-test` | hold cells and buffers of both routed levels by the path or net they serve, and the census failing on a broken netlist |
| `make pictures` | small pictures of both final layouts |
| `make engine-charge`, `make engine-charge-test` | the top's charge for each engine against the engine's own sign-off power (at most 0.1 mW apart), and the check failing on a stale figure |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of both levels and the project's own checks, each step with its time; `SIGNOFF_ARGS=--record` has sign-off write its figures to `runs/signoff.csv`, as a release run does |

`build/` holds every result and is rebuilt from the committed files.
`.ci/run` is the continuous integration script: it runs the tests, sign-off's
function and coverage checks, both levels at full size through detailed
routing with their layout gates and sign-off's layout checks, the early
checks, equivalence and the project's own checks, and prints the number of
steps passed and failed.
