name,figure,value
bp_engine,bench_updates_per_cycle,31.51
bp_engine,cell_area_um2,4687.54
bp_engine,core_area_um2,15998
bp_engine,die_area_um2,16274.1
bp_engine,excepted_endpoints,6808
bp_engine,exceptions,3
bp_engine,hold_slack_ns,0.002889
bp_engine,period_ns,0.714
bp_engine,power_mw,78.1938
bp_engine,setup_slack_ns,0.025696
bp_engine,synth_cells,21905
bp_engine,timed_endpoints,22166
bp_engine,wire_length_um,204818
