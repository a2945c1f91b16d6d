include = ["signoff/bp_engine.limits.toml", "signoff/bp_engine.sources.toml", "signoff/bp_engine.common.toml"]
design = "designs/bp_engine.json"

[files]
synth = "build/bp_engine/synth/bp_engine.v"
def = "build/bp_engine/pnr/final.def"
gds = "build/bp_engine/pnr/final.gds"
