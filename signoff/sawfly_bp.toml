include = ["signoff/sawfly_bp.limits.toml", "signoff/sawfly_bp.common.toml"]
design = "design.json"

[files]
synth = "build/sawfly_bp/synth/sawfly_bp.v"
def = "build/sawfly_bp/pnr/final.def"
gds = "build/sawfly_bp/pnr/final.gds"

[[macro]]
name = "bp_engine"
lef = "build/bp_engine/abstract/bp_engine.lef"
gds = "build/bp_engine/pnr/final.gds"
lib = { slow = "build/bp_engine/abstract/bp_engine.slow.lib", typical = "build/bp_engine/abstract/bp_engine.typical.lib", fast = "build/bp_engine/abstract/bp_engine.fast.lib" }
