R08 second whole sign-off of the engine
=======================================

``signoff run signoff/bp_engine.toml`` after the engine was rebuilt with the
scan tie nets renamed and the assertions armed only after reset (R07), then
``--only equiv,rtl,structure`` after the configuration gained its
``[[inserted]]`` scan entry and the ``[[allow]]`` entries for the unstitched
scan ports. Verdicts::

   SIGNOFF FAIL bp_engine (not signed off): 23 passed; failed: equiv, rtl,
   structure; open: drc, record
   ...
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

The three failures of the whole run were the scan cells, which the RTL lacks,
compared with ``scan_en`` free (``registers: 6808 of 6824 registers' next
states differ``), and the scan ports, which drive or read nothing until the
chains are stitched. With the configuration entries they pass. Everything else
passes: gatesim (24 of 24, from random starts and all ones, on the
synthesized and the final netlists), crossings, parasitics, power (78.2 mW in
the workload, with 2.5 mW for each SRAM), ir (fed over the M5 straps), lvs,
slack (+15.9 ps setup at SS, +12.7 ps hold at FF), clocks, electrical and the
rest. Figures::

   synth_cells=21905 die_area_um2=16274 core_area_um2=15998 cell_area_um2=4662.6
   power_mw=78.179 setup_slack_ns=0.015912 hold_slack_ns=0.01272

Open: three DRC markers of ``V0.M1.AUX.3`` (unchanged from R07, not traced)
and the record (``runs/signoff.csv``), both in ``signoff/pending``. The whole
run was not repeated after the configuration change, only the three checks it
touches. The IR run fed over the engine's own pins, not at the top's M6
landing points that review finding R10 asks for.
