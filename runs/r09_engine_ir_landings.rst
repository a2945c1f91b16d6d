R09 engine IR drop at the top's landings
========================================

Review finding R10 asked for the engine's static drop with its supplies fed
where the top's grid reaches it. The top's M6 stripes (0.288 um, one net every
10.8 um) cross each engine and land on its M5 straps through one
``via5_6_216_288`` each. These vias are the only connection between the two
grids, because the top keeps its own M5 straps and rails in the channels.
Sign-off had fed the engine over its pins, which holds every strap at the
supply along its whole length.

The landing points are written by ``flow/sawfly_bp/engine_landings.py``
(``make engine-landings``) from the top's floorplan DEF into
``signoff/bp_engine.sources.toml``, which ``signoff/bp_engine.toml`` includes
as the engine's ``power.sources``. The script takes the M5 to M6 vias of VDD
and VSS inside each engine, less the engine's origin, with the engine's size
from its abstract. It fails if an engine has no such via of a net or if the
engines of one row land differently. The engines are placed N, and every
engine gets a via on each of its 21 straps per net for each stripe. The
stripes lie at y = 8.37 + 10.8 k (VDD) and 2.97 + 10.8 k (VSS) in the top. The
row pitch of 154.56 um is not a multiple of 10.8 um, so the two rows of
engines see two patterns, while the four columns share each row's pattern.

.. list-table::
   :header-rows: 1

   * - engines
     - net
     - x (um, i = 0 to 20)
     - y (um)
     - points
     - longest strap end without a via (um)
   * - north row, ``u_engine_0`` to ``u_engine_3``
     - VDD
     - 4.59 + 5.4 i
     - 3.81 + 10.8 j, j = 0 to 12
     - 273
     - 9.15
   * - north row
     - VSS
     - 1.89 + 5.4 i
     - 9.21 + 10.8 j, j = 0 to 12
     - 273
     - 9.21
   * - south row, ``u_engine_4`` to ``u_engine_7``
     - VDD
     - 4.59 + 5.4 i
     - 7.17 + 10.8 j, j = 0 to 12
     - 273
     - 7.17
   * - south row
     - VSS
     - 1.89 + 5.4 i
     - 1.77 + 10.8 j, j = 0 to 13
     - 294
     - 1.77

Three runs of the power and IR checks were made on the same copy of the
engine's final DEF, GDS and synthesized netlist, taken from the build with
the scan chains stitched (``final.def`` md5 ``45162c30``). The configurations
are copies of ``signoff/bp_engine.toml`` that point at that copy. Runs B and
C add ``power.sources`` for the north and the south row::

   signoff run build/ir_probe/pins.toml --only power,ir --out build/ir_probe/run_pins -j 4 -v
   signoff run build/ir_probe/landing.toml --only power,ir --out build/ir_probe/run_landing -j 4 -v
   signoff run build/ir_probe/landing_south.toml --only power,ir --out build/ir_probe/run_landing_south -j 4 -v

Lines from the reports::

   A  pass drop/VDD: 0.27957 % (at most 1), 1.96 mV at clkbuf_0_u_row_memory_u_sram_a1_lo__01_ (38.502, 141.21)
   A  pass drop/VSS: 0.32486 % (at most 1), 2.27 mV at clkbuf_0_u_row_memory_u_sram_a3_hi__01_ (103.896, 140.94)
   B  pass drop/VDD: 0.34029 % (at most 1), 2.38 mV at clkbuf_leaf_114_clk (1.485, 96.39)
   B  pass drop/VSS: 0.36329 % (at most 1), 2.54 mV at u_row_memory.u_sram_b0_hi.u_macro (24.592, 21.36)
   B  note: static, with ideal supplies: VDD at the 273 points of power.sources; VSS at the 273 points of power.sources
   C  pass drop/VDD: 0.341 % (at most 1), 2.39 mV at clkbuf_leaf_26_clk (17.28, 47.79)
   C  pass drop/VSS: 0.35286 % (at most 1), 2.47 mV at u_row_memory.u_sram_a0_hi.u_macro (24.592, 120.768)

.. list-table::
   :header-rows: 1

   * - figure
     - A, over the pins
     - B, north landings
     - C, south landings
   * - sources
     - 63 M5 pin shapes a net
     - 273 VDD, 273 VSS
     - 273 VDD, 294 VSS
   * - worst drop VDD
     - 1.96 mV (0.280%)
     - 2.38 mV (0.340%)
     - 2.39 mV (0.341%)
   * - worst drop VSS
     - 2.27 mV (0.325%)
     - 2.54 mV (0.363%)
     - 2.47 mV (0.353%)
   * - average drop VDD / VSS
     - 0.11 / 0.11 mV
     - 0.39 / 0.38 mV
     - 0.39 / 0.37 mV
   * - worst drop at an SRAM, VDD / VSS
     - 0.76 / 0.76 mV
     - 2.12 / 2.54 mV
     - not taken
   * - limit
     - 1.0% (7.0 mV)
     - 1.0% (7.0 mV)
     - 1.0% (7.0 mV)
   * - total power (TT, workload)
     - 79.08 mW
     - 79.08 mW
     - 79.02 mW
   * - SRAM power and share
     - 64.64 mW, 81.7%
     - 64.64 mW, 81.7%
     - 64.57 mW, 81.7%

Fed over its pins, the engine's worst drop lies under the SRAM clock buffers
along the north edge, in the rails and via stacks below M5. At the landings
the M5 straps carry the current up to 5.4 um to the nearest via, or 9.2 um at
the strap ends. The worst drop then rises by 22% on VDD and 12% on VSS, the
average drop more than triples, and the worst VSS point moves onto an SRAM of
the south band. The worst VDD point sits at the west edge, 3.1 um from the
first VDD strap. Both nets stay near a third of the engine's 1.0% budget.

The north row reads the larger drop on VSS (2.54 against 2.47 mV), and the
two rows agree within 0.01 mV on VDD. The north row also leaves the longer
strap ends without a via, which is the rule by which the script picks the row,
so its points are now the engine's ``power.sources``. The script's output on
the top's floorplan, rebuilt after these runs, holds the same 546 points as
run B. The largest segment current reported by the solver rises from 0.11 mA
over the pins to 0.95 mA (VDD) and 1.20 mA (VSS) at the landings. ASAP7 states
no current density limit, so these are not judged.

Not checked: the drop in the top's grid above the landings, including the M5
to M6 vias, which the runs take as ideal sources and which the top's 2.0%
share covers once the top is routed. Run C ran after the core reset was
stretched to 64 cycles (workload 10,599 cycles against 10,567), so its power
is 0.07% below that of runs A and B. The engine was rebuilt again after the
copy was taken, so absolute power and drop will shift a little. No sign-off
run has yet read the committed configuration with the included points, which
was only validated. The points follow the top's floorplan, so
``make engine-landings`` must be run again if the top's M6 pitch or offset, or
the engines' origins, change. Dynamic drop and drop at the SS corner were not
run.
