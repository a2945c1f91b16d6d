R03 function checks of sign-off
===============================

``signoff run signoff/sawfly_bp.toml --only lock,design,bench,mutants`` and the
same for ``signoff/bp_engine.toml``, on the RTL of the twelve-run bench. The
first top run failed ``design`` because the engine was missing from the top's
macro list. With it listed, ``design`` passes (a separate ``--only design``
run). Coverage, gate simulation and all layout checks were not run here.

::

   PASS  lock         2 of 2 items passed
   FAIL  design       13 of 14 items passed
           fail macros: 1 macros of the RTL are missing from "macros": bp_engine
   PASS  bench        17 of 17 items passed
           note: no run toggles the clock scan_clk
   PASS  mutants      2 of 2 items passed
   figures: bench_updates_per_cycle=31.51

Surviving mutants, each still open for a better test:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why no run sees it (by reasoning; not traced in a waveform)
   * - top
     - SRAM clock-gate enable stuck at 1 (``bp_clock_gate``)
     - the macro is clocked in idle cycles with its chip enable low, and the
       bench's macro model holds its output then, so only power changes
   * - top
     - a reset constant of the configuration valid in ``u_vch0_r1_cfg``
     - after reset the stage's data is zero, so the false beat carries a
       disabled set, which the engine retires at once
   * - top
     - ``test_mode`` stuck at 0 at the APB clock multiplexer
     - the bench never selects the scan clock
   * - engine
     - ``rst`` inverted in an interpolation stage's gate enable, and
       ``group_valid`` or ``issue`` stuck at 1 on data-register enables
     - the registers load values that no later stage uses

The bench itself was seen to fail on planted faults: a flipped result bit, an
acceptance edge moved by one cycle on each input stream, a wrong read value,
a wrong ``pslverr``, a wrong TLAST, one result too many, an ungated
pass-through stage 2 and an output register that loads under back-pressure.
