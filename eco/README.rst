Release 1.2 ECO
===============

These files are release 1.2's ECO, kept for the record. They run at commit
``daa456b``, where the Makefile includes ``eco/eco.mk`` and the two sign-off
configurations stand in ``signoff/``. The head's Makefile, CI and
``make signoff`` read none of them, and the configurations are kept here in
``eco/signoff/``. The paths below are those of that commit.

Release 1.2 rounds the weight stage's result to nearest, ties upward, where
release 1.1 truncates (specification, Difference and weight). The change is
made as an ECO on release 1.1's routed databases, which make still builds from
the frozen RTL and flow scripts. Nothing in ``rtl/``, ``model/``, ``tb/``,
``tests/cases/`` or ``flow/`` is edited for it.

Sources
-------

``weight_rounding.patch`` holds every source change of release 1.2: the
rounding constant in ``bp_lane_weight``, the model's contribution, the model's
tests of the rounding, the case generator's tie views and the testbench's case
folder. ``make eco-source`` applies it to a copy under ``build/eco/src`` and
generates the copy's expected results with the copy's generator.
``make eco-test`` runs the copy's model tests and testbench, and runs the same
testbench and cases on release 1.1's RTL, which must fail.

Logic change
------------

The multiplier of each lane adds its Booth rows and a constant row in a
carry-save tree. The constant row folds in the rows' sign extensions from
bit 33 up and holds the last digit's sign at bit 14, and nothing in column 11,
so the rounding constant ``2^11`` becomes bit 11 of that row. In the first carry-save stage, column 11 holds only Booth rows 0 and 1,
which synthesis maps to a half adder: an XOR for the sum and an AND for the
carry into column 12. Adding a constant one to that column turns the half
adder into ``sum = ~(a ^ b)`` and ``carry = a | b``. In each of the four lanes
the XOR gate therefore takes the XNOR cell and the AND gate the OR cell of the
same drive strength, flavour and footprint.

``weight_cells.py`` finds the two gates of each lane in release 1.1's routed
netlist by their structure: the XOR whose inputs are the Booth selects of
difference bits 10 and 11 with digit 0's sign and of bits 8 and 9 with digit
1's sign, and the AND on the same two nets. It fails unless it finds exactly
one pair in each lane.

Layout change
-------------

``bp_engine.tcl`` opens release 1.1's final engine database, swaps the masters
of the eight gates in place, removes the wires of the nets on their pins and
routes those nets again with incremental global routing and detailed routing.
No cell is added, removed or moved, and fillers and taps stay as they are. The
stage writes ``reports/eco_changes.json`` with the cells changed and the
timing before and after, and saves its database as the route stage of the
ECO's own build under ``build/eco``, from which the engine's final stage, views
and GDS are written by the release 1.1 scripts. The top's routed database is
used as it is: its final stage runs again on release 1.1's last routed
database with the engine's new views and GDS.

Checks
------

Each level has its own sign-off configuration, ``bp_engine_eco`` and
``sawfly_bp_eco``, with the locked limits of release 1.1, a ``[frozen]`` table
against release 1.1 and goals for the release's targets. The engine's table
holds its ports, pins, pin order, outline, clock tree, placement and netlist,
with the eight gates excepted, and ``weight_cells.py`` fails unless those are
the cells it changes. The top's final layout, netlist and parasitics come out
equal to release 1.1's byte for byte, which ``make eco-top-unchanged`` checks.
Sign-off's frozen check refuses a start equal to the final layout, so the
top's table starts from release 1.1's netlist and holds its ports, netlist,
clock tree and logic.

Equivalence compares the ECO's engine with the patched RTL. Release 1.1's
engine is compared with the ECO's register by register, and must differ at
the weight stage's product registers of columns 11 to 14 alone. The project's
other steps (hand-off, scan shift, four-state reset check, flat timing) run on
the ECO's results through ``make eco-STEP``, and ``make eco-flat-compare``
holds every flat timing figure within 1 ps of release 1.1's.
