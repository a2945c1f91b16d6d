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

![routed engine](runs/bp_engine_final.png)

The block is **not signed off**. The engine is routed with a GDS; its whole
sign-off passes every check but DRC (three via markers) and the record, both
listed in `signoff/pending` (runs R07 and R08). The top is placed and has a clock tree, which misses hold at FF; it
is not routed.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 714 ps | engine routed: +16.6 ps (sign-off +15.9 ps); top after the tree: -33.6 ps (-28.3 ps in R06) | R05, R07, R06 |
| hold at FF | met | engine +14.3 ps (sign-off +12.7 ps); top after the tree -67.6 ps (-74.6 ps in R06) | R05, R07, R06 |
| throughput, two 256 x 64 passes | at least 31.0 updates per cycle | 31.51 | R03 |
| cells per engine | about 34,000 | 21,921 after synthesis, 28,889 routed | R01, R05 |
| cells in the top | about 30,000 | 35,074 after synthesis | R01 |
| SLVT share | at most 28% per level | engine 4.3% routed, top 17% placed | R05, R04 |
| engine utilization | 63% | 63.8% placed, 64.9% routed | R02, R05 |
| outline, channels | about 1.6:1, at most 12 um | 518.7 x 322.2 um (1.61:1), widest channel 12.00 um | R04 |
| edges, macro orientation, layers | as specified | floorplan check passes at both levels | R02, R04 |
| static IR drop | at most 3% per rail (engine 1.0%) | engine passes its 1.0% fed over its M5 pins; top not run | R08 |
| DRC and LVS | no error beyond a stock block's | engine: LVS passes, 3 DRC markers | R08 |
| sign-off | SIGNOFF PASS at both levels | engine: all but DRC and record pass; top not run | R08 |

The run records are in `runs/`, the open items in `signoff/pending`. Other open
work: the scan chains are not stitched (flops are scan cells with SI tied low),
the top is not routed, and the engine's IR run with its sources at the top's
M6 landings has not run.

The figures in parentheses are from the recorded run; the others are from a
rebuild of the committed files from a clean checkout by `.ci/run`, which
passes (13 steps, about 11 minutes).

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, registers and the outcomes where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review of the plan and what covers each finding.

## Building and testing

The project needs the installed `signoff` command, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with
pytest, and the team's synthesis, layout, simulation and equivalence tools,
which `tools/README.rst` names with their versions.

The test command is

    make test

which runs the model's and the project checks' tests, the macro set test and
every testbench run in Verilator. Other targets:

| target | does |
|---|---|
| `make synth` | synthesis of both levels at the SS corner |
| `make bp_engine-place`, `make sawfly_bp-place` | floorplan and placement of a level |
| `make bp_engine-abstract` | the engine's LEF and timing views for the top |
| `make bp_engine-final` | the engine to its routed database, netlist, SPEF and GDS |
| `make sawfly_bp-cts` | the top to its clock tree, from the engine's abstract |
| `make sim4` | every testbench run in the four-state simulator |
| `make floorplan-check` | floorplan and scan targets of the placed levels |
| `make equiv-bp_engine`, `make equiv-sawfly_bp` | equivalence of a level's last netlist with its RTL (`-synth` for the synthesis netlist) |
| `make equiv-test` | the equivalence check must fail on a netlist with one gate changed |
| `make early`, `make early-placed` | sign-off's early check on the netlists or placed levels |
| `make signoff` | the whole sign-off of both levels |

`build/` holds every result and is rebuilt from the committed files.
`.ci/run` is the continuous integration script.
