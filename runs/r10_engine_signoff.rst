R10 engine signed off
=====================

``signoff run signoff/bp_engine.toml -j 6 --record`` on the engine built from
commit ``478e053`` ended with ``SIGNOFF PASS bp_engine: 27 passed``. Its
figures are the engine's rows of ``runs/signoff.csv``.

Since R08 the engine has changed in four ways. The flops are stitched into four
chains of 1,702 by location after global placement, and hold is repaired with
``scan_en`` free so that the chains' steps get their buffers. Signal wires run
from M2, since router wires on M1 that crossed an input pin at its gate contact
were the three V0.M1.AUX.3 markers of R08. A full-die run of that rule in
KLayout found two more on the stitched engine, outside the deck's sampled
windows, and none with routing from M2. The route stage repairs the slew limits
again on the global routes with ``scan_en`` free, because the first whole run
of the stitched engine failed electrical on 84 SE pins at 376 ps against
320 ps. The power and IR checks take their sources at the top's M6 landings
(R09).

Lines from the run::

   PASS  slack        36 of 36 items passed, 164 s
   PASS  ir           2 of 2 items passed, 583 s
   PASS  drc          3 of 3 items passed, 663 s
           note: the deck ran on 36 of the die's 180 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 706 s
   figures: ... power_mw=78.194 period_ns=0.714 setup_slack_ns=0.025696 hold_slack_ns=0.002889
   SIGNOFF PASS bp_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - R08
     - R10
   * - setup at SS, func
     - +15.9 ps
     - +25.7 ps
   * - hold at FF, func and shift
     - +12.7 ps
     - +2.9 ps
   * - worst clock-gate enable at SS, func (64 gates)
     - met
     - +65.1 ps
   * - port register skew at SS, func
     - -
     - 6.8 ps (limit 35.7)
   * - clock latency and skew at SS
     - -
     - 248 ps, 20 ps
   * - cells with taps, utilization
     - 28,889, 64.9%
     - 29,237, 65.0%
   * - wire length
     - -
     - 204.8 mm, none on M1
   * - power on the workload (TT), of it SRAM
     - 78.2 mW
     - 78.2 mW, 64.6 mW
   * - worst static drop, at the top's landings
     - fed over the pins
     - VDD 2.79 mV (0.40%), VSS 3.30 mV (0.47%), limit 1.0%
   * - DRC markers beyond a stock block's
     - 3
     - 0
   * - lines, branches, mutants
     - 100%, 100%, pass
     - 100%, 100%, 30 of 30 and 17 of 20

The hold slack of 2.9 ps at FF is on ``load_addr[1]`` into its port
register, which counts from the mean clock arrival. Flat timing of the top
finds hold inside a block a few picoseconds worse than the block alone, so
this margin is thin. The clock-gate figure comes from a report of the routed
database with the extracted slow parasitics (``report_checks -to */ENA``), and
the cell count leaves out fillers and taps.

The scan shift simulation passes on the routed netlist (4 of 4 chains), as do
equivalence with ``scan_en`` at 0 and the four-state reset check.
``signoff run --early`` on the engine's database after its tree and hold
repair (``build/bp_engine/pnr/cts.def``) passes lock, placement (taps of all
25,163 cells), exceptions, constrained and sdc.

Not checked: the deck on the 144 windows that the run did not draw (the
V0.M1.AUX.3 rule alone was run over the whole die), dynamic drop, and drop in
the top's grid above the landings.
