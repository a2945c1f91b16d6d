name,figure,value
bp_engine,bench_updates_per_cycle,31.51
bp_engine,cell_area_um2,4704.88
bp_engine,core_area_um2,15998
bp_engine,die_area_um2,16274.1
bp_engine,excepted_endpoints,6809
bp_engine,exceptions,3
bp_engine,hold_slack_ns,0.012239
bp_engine,period_ns,0.714
bp_engine,power_mw,76.2934
bp_engine,setup_slack_ns,0.020948
bp_engine,synth_cells,22245
bp_engine,timed_endpoints,22197
bp_engine,wire_length_um,211822
bp_engine_eco,bench_updates_per_cycle,31.51
bp_engine_eco,cell_area_um2,4671.88
bp_engine_eco,core_area_um2,15998
bp_engine_eco,die_area_um2,16274.1
bp_engine_eco,eco_cells_changed,8
bp_engine_eco,excepted_endpoints,6808
bp_engine_eco,exceptions,3
bp_engine_eco,hold_slack_ns,0.011854
bp_engine_eco,period_ns,0.714
bp_engine_eco,power_mw,77.9949
bp_engine_eco,setup_slack_ns,0.028413
bp_engine_eco,synth_cells,21955
bp_engine_eco,timed_endpoints,22166
bp_engine_eco,wire_length_um,204118
sawfly_bp,bench_updates_per_cycle,31.51
sawfly_bp,cell_area_um2,9151.24
sawfly_bp,core_area_um2,165554
sawfly_bp,die_area_um2,165887
sawfly_bp,excepted_endpoints,13815
sawfly_bp,exceptions,14
sawfly_bp,hold_slack_ns,0.003241
sawfly_bp,max_delays_ns,0.714
sawfly_bp,period_ns,0.714
sawfly_bp,power_mw,662.765
sawfly_bp,setup_slack_ns,0
sawfly_bp,synth_cells,35888
sawfly_bp,timed_endpoints,49319
sawfly_bp,wire_length_um,1.38007e+06
sawfly_bp_eco,bench_updates_per_cycle,31.51
sawfly_bp_eco,cell_area_um2,9776.04
sawfly_bp_eco,core_area_um2,165554
sawfly_bp_eco,die_area_um2,165887
sawfly_bp_eco,excepted_endpoints,13823
sawfly_bp_eco,exceptions,14
sawfly_bp_eco,hold_slack_ns,0.001794
sawfly_bp_eco,max_delays_ns,0.714
sawfly_bp_eco,period_ns,0.714
sawfly_bp_eco,power_mw,688.152
sawfly_bp_eco,setup_slack_ns,0
sawfly_bp_eco,synth_cells,35820
sawfly_bp_eco,timed_endpoints,49325
sawfly_bp_eco,wire_length_um,1.55617e+06
