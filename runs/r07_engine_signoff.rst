R07 first whole sign-off of the engine
======================================

``signoff run signoff/bp_engine.toml`` on the routed engine of R05, before
the two fixes below. Verdict::

   SIGNOFF FAIL bp_engine (not signed off): 18 passed; failed: gatesim, equiv,
   rtl, structure, crossings, power, ir, drc, parasitics, record

Passed: lock, design, bench, coverage, mutants, size, placement, macros, grid,
routing, lvs, corners, slack (+15.9 ps setup at SS, +12.7 ps hold at FF),
clocks, electrical, sdc, constrained, exceptions.

Causes and fixes:

- equiv, rtl, structure, crossings, power and ir stopped on the same error::

     ERROR: Cannot add cell `\scan_tie_0' because a signal with the same name
     was already created

  The scan swap named each tie cell and its net alike. The nets are now
  ``scan_tie_net_*``. The same cause left the 213 tie nets without parasitics
  (``parasitics``).
- gatesim failed every run at the first edges::

     %Error: bp_commit.sv:93: Assertion failed in
     sawfly_bp_tb.dut.u_west_commit.check[0].busy_at_broadcast

  The gate simulations start every register at random, and the assertion judged
  that state before the reset pipeline had acted. The assertions are now armed
  only after a reset held for four cycles, and all twelve runs pass from random
  starts with assertions on.
- drc: three markers of ``V0.M1.AUX.3`` (via0 width against M1) at
  (55.34, 69.80), (24.60, 57.91) and (3.86, 61.70). Not traced yet.
- record: ``runs/signoff.csv`` does not exist yet.

The run was not repeated after the fixes, so the items they address are
unverified. Mutant survivors at this run included the weight multiplier's top
Booth digit (no run used a weight beyond +-6); the conflicts run now has
weights of 7.9998 and -8.0.
