include = ["signoff/sawfly_bp.limits.toml", "signoff/sawfly_bp.common.toml"]
design = "build/eco/src/design.json"

# release 1.2: release 1.1's routed top, with the engine's views and layout from its ECO
[files]
synth = "build/eco/sawfly_bp/synth/sawfly_bp.v"
def = "build/eco/sawfly_bp/pnr/final.def"
gds = "build/eco/sawfly_bp/pnr/final.gds"

[[macro]]
name = "bp_engine"
lef = "build/eco/bp_engine/abstract/bp_engine.lef"
gds = "build/eco/bp_engine/pnr/final.gds"
lib = { slow = "build/eco/bp_engine/abstract/bp_engine.slow.lib", typical = "build/eco/bp_engine/abstract/bp_engine.typical.lib", fast = "build/eco/bp_engine/abstract/bp_engine.fast.lib" }

# the top's final layout is release 1.1's byte for byte, which the check refuses as a start, so it
# starts from release 1.1's netlist; make eco-top-unchanged compares the layouts
[frozen]
start = "build/sawfly_bp/pnr/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top changes only through the engine's views and layout"

# targets of release 1.2: the top's timing within 1 ps of release 1.1's
# (hold 1.794 ps at FF in both modes, setup 0.0 ps at SS on the lockup latches)
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.000794
max = 0.002794

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.000794
max = 0.002794

[[goal]]
figure = "setup_slack_func_SS_ns"
min = -0.001
max = 0.001

[[goal]]
figure = "bench_updates_per_cycle"
min = 31.51
max = 31.51
