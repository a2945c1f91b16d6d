include = ["signoff/bp_engine.limits.toml", "signoff/bp_engine.sources.toml", "signoff/bp_engine.common.toml"]
design = "build/eco/src/designs/bp_engine.json"

# release 1.2: the weight stage's rounding, patched into release 1.1's routed engine
[files]
synth = "build/eco/bp_engine/synth/bp_engine.v"
def = "build/eco/bp_engine/pnr/final.def"
gds = "build/eco/bp_engine/pnr/final.gds"

[frozen]
start = "build/bp_engine/pnr/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["g_weight[0].u_weight._1791_", "g_weight[0].u_weight._1816_", "g_weight[1].u_weight._1828_", "g_weight[1].u_weight._1853_", "g_weight[2].u_weight._1809_", "g_weight[2].u_weight._1845_", "g_weight[3].u_weight._1820_", "g_weight[3].u_weight._1837_"]
reason = "the rounding constant joins column 11 of each lane's first carry-save stage, where the half adder of Booth rows 0 and 1 becomes one that adds a constant one: its XOR gate takes an XNOR and its AND gate an OR of the same footprint, in place"

# targets of release 1.2
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "bench_updates_per_cycle"
min = 31.51
max = 31.51
