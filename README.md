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

![placed engine](runs/bp_engine_place.png)

The block is **not signed off**. Both levels are synthesized and placed; clock
trees, routing, GDS and a whole sign-off run are still to come.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 714 ps | engine placed: WNS +42.8 ps (ideal clocks); top: see below | R02 |
| throughput, two 256 x 64 passes | at least 31.0 updates per cycle | 31.51 | R03 |
| cells per engine | about 34,000 | 21,921 after synthesis | R01 |
| cells in the top | about 30,000 | 35,334 after synthesis | R01 |
| SLVT share | at most 28% per level | engine 5.5% placed, top 0% synthesized | R01, R02 |
| engine utilization | 63% | 63.8% placed | R02 |
| outline and channels | about 1.6:1, channels at most 12 um | see the top placement record | |
| hold at FF | met | not run | |
| static IR drop | at most 3% per rail | not run | |
| sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass | R03 |

The run records are in `runs/`, the open items in `signoff/pending`.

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
| `make sim4` | every testbench run in the four-state simulator |
| `make floorplan-check` | floorplan and scan targets of the placed levels |
| `make equiv-bp_engine`, `make equiv-sawfly_bp` | equivalence of a level's last netlist with its RTL (`-synth` for the synthesis netlist) |
| `make equiv-test` | the equivalence check must fail on a netlist with one gate changed |
| `make early`, `make early-placed` | sign-off's early check on the netlists or placed levels |
| `make signoff` | the whole sign-off of both levels |

`build/` holds every result and is rebuilt from the committed files.
`.ci/run` is the continuous integration script.
